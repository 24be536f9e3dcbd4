`timescale 1ns/1ps

module luma_fusion_tb;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_STRIPES = 4;
  localparam int MAX_ERRORS = 5;
  localparam logic [31:0] EMPTY = 32'hffff_ffff;

  // register map
  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STRIPE_HEIGHT = 12'h00c;
  localparam logic [11:0] ADDR_SEARCH = 12'h010;
  localparam logic [11:0] ADDR_CONFIDENCE = 12'h014;
  localparam logic [11:0] ADDR_FILTER = 12'h018;
  localparam logic [11:0] ADDR_LATENCY = 12'h01c;
  localparam logic [11:0] ADDR_STRIPES = 12'h020;

  localparam logic [31:0] RESET_CAPABILITY = 32'h0030_000f;
  localparam logic [31:0] RESET_STRIPE_HEIGHT = 32'h0000_0008;
  localparam logic [31:0] RESET_SEARCH = 32'h0000_0010;
  localparam logic [31:0] RESET_CONFIDENCE = 32'h0000_1004;
  localparam logic [31:0] RESET_FILTER = 32'h0000_1900;

  localparam logic [31:0] MASK_STRIPE_HEIGHT = 32'h0000_00ff;
  localparam logic [31:0] MASK_SEARCH = 32'h0000_00ff;
  localparam logic [31:0] MASK_CONFIDENCE = 32'h0000_ff0f;
  localparam logic [31:0] MASK_FILTER = 32'h00ff_ffff;

  // bench expectations
  localparam int ENGINES_PLANNED = 15;
  localparam int ENGINE_CYCLES_PER_BLOCK = 465;
  localparam int INPUT_CYCLES_PER_BLOCK = 32;
  localparam int PROPAGATION_LIMIT = 8;
  localparam int RESET_CYCLES = 12;
  localparam int RELEASE_LIMIT = 16;
  localparam int COPY_LIMIT = 80;

  // clocks
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // apb_clk runs 2 ps slow of 5 ns so that its phase against core_clk sweeps during a run
  initial begin
    #1.37;
    forever begin
      #2.501 apb_clk = 1'b1;
      #2.501 apb_clk = 1'b0;
    end
  end

  // design
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic [31:0] mono_tdata;
  logic mono_tvalid;
  logic mono_tready;
  logic mono_tlast;
  logic mono_tuser;
  logic [31:0] color_tdata;
  logic color_tvalid;
  logic color_tready;
  logic color_tlast;
  logic color_tuser;
  logic [31:0] fused_tdata;
  logic fused_tvalid;
  logic fused_tready = 1'b0;
  logic fused_tlast;
  logic fused_tuser;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [16:0] scan_out;

  luma_fusion dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .mono_tdata (mono_tdata),
    .mono_tvalid (mono_tvalid),
    .mono_tready (mono_tready),
    .mono_tlast (mono_tlast),
    .mono_tuser (mono_tuser),
    .color_tdata (color_tdata),
    .color_tvalid (color_tvalid),
    .color_tready (color_tready),
    .color_tlast (color_tlast),
    .color_tuser (color_tuser),
    .fused_tdata (fused_tdata),
    .fused_tvalid (fused_tvalid),
    .fused_tready (fused_tready),
    .fused_tlast (fused_tlast),
    .fused_tuser (fused_tuser),
    .apb_clk (apb_clk),
    .apb_rst_n (apb_rst_n),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_enable (1'b0),
    .scan_mode (1'b0),
    .scan_in (17'h0),
    .scan_out (scan_out)
  );

  // verdict
  string test_name = "";
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string text);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  task automatic note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endtask

  // test case
  string case_name = "";
  logic [31:0] params [0:4 * MAX_STRIPES];
  logic [31:0] mono_beats [0:MAX_BEATS - 1];
  logic [31:0] color_beats [0:MAX_BEATS - 1];
  logic [31:0] fused_beats [0:MAX_BEATS - 1];
  int stripe_count = 0;
  int stripe_base [MAX_STRIPES];
  int stripe_beats [MAX_STRIPES];
  logic [31:0] stripe_height [MAX_STRIPES];
  logic [31:0] stripe_search [MAX_STRIPES];
  logic [31:0] stripe_confidence [MAX_STRIPES];
  logic [31:0] stripe_filter [MAX_STRIPES];

  function automatic bit beats_present(string which, int total);
    logic [31:0] last_word;
    logic [31:0] after_word;
    if (which == "mono") begin
      last_word = mono_beats[total - 1];
      after_word = total < MAX_BEATS ? mono_beats[total] : EMPTY;
    end else if (which == "color") begin
      last_word = color_beats[total - 1];
      after_word = total < MAX_BEATS ? color_beats[total] : EMPTY;
    end else begin
      last_word = fused_beats[total - 1];
      after_word = total < MAX_BEATS ? fused_beats[total] : EMPTY;
    end
    return last_word != EMPTY && after_word == EMPTY;
  endfunction

  task automatic load_case(string name);
    string folder;
    int total;
    int units;
    folder = {"tests/cases/", name};
    for (int i = 0; i <= 4 * MAX_STRIPES; i++)
      params[i] = EMPTY;
    for (int i = 0; i < MAX_BEATS; i++) begin
      mono_beats[i] = EMPTY;
      color_beats[i] = EMPTY;
      fused_beats[i] = EMPTY;
    end

    $readmemh({folder, "/params.hex"}, params);
    if (params[0] == EMPTY || params[0] == 0 || params[0] > MAX_STRIPES)
      fatal($sformatf("case %s: params.hex is missing or holds %0d stripes", name, params[0]));
    stripe_count = params[0];
    total = 0;
    for (int s = 0; s < stripe_count; s++) begin
      stripe_height[s] = params[1 + 4 * s];
      stripe_search[s] = params[2 + 4 * s];
      stripe_confidence[s] = params[3 + 4 * s];
      stripe_filter[s] = params[4 + 4 * s];
      if (stripe_filter[s] == EMPTY)
        fatal($sformatf("case %s: params.hex is short for stripe %0d", name, s));
      units = stripe_height[s][7:0] == 0 ? 1 : stripe_height[s][7:0];
      stripe_base[s] = total;
      stripe_beats[s] = 128 * 32 * units;
      total = total + stripe_beats[s];
    end
    if (total > MAX_BEATS)
      fatal($sformatf("case %s: %0d beats exceed the bench's %0d", name, total, MAX_BEATS));

    $readmemh({folder, "/mono.hex"}, mono_beats);
    $readmemh({folder, "/color.hex"}, color_beats);
    $readmemh({folder, "/fused.hex"}, fused_beats);
    if (!beats_present("mono", total) || !beats_present("color", total) || !beats_present("fused", total))
      fatal($sformatf("case %s: a hex file does not hold exactly %0d beats", name, total));
    case_name = name;
    note($sformatf("case %s: %0d stripes, %0d beats", name, stripe_count, total));
  endtask

  // stream sources
  logic [31:0] source_data [2];
  logic source_valid [2];
  logic source_last [2];
  logic source_user [2];
  logic source_ready [2];
  int source_base [2];
  int source_count [2];
  int source_next [2];
  bit source_run [2];
  bit source_stop [2];
  int source_gap [2];
  int source_bad_beat [2];
  int source_bad_kind [2];
  longint source_taken [2];
  longint source_held [2];
  int gap_percent = 0;
  int gap_longest = 1;

  localparam int BAD_NONE = 0;
  localparam int BAD_TLAST = 1;
  localparam int BAD_TUSER = 2;

  initial begin
    for (int s = 0; s < 2; s++) begin
      source_data[s] = 32'h0;
      source_valid[s] = 1'b0;
      source_last[s] = 1'b0;
      source_user[s] = 1'b0;
      source_base[s] = 0;
      source_count[s] = 0;
      source_next[s] = 0;
      source_run[s] = 1'b0;
      source_stop[s] = 1'b0;
      source_gap[s] = 0;
      source_bad_beat[s] = -1;
      source_bad_kind[s] = BAD_NONE;
      source_taken[s] = 0;
      source_held[s] = 0;
    end
  end

  assign mono_tdata = source_data[0];
  assign mono_tvalid = source_valid[0];
  assign mono_tlast = source_last[0];
  assign mono_tuser = source_user[0];
  assign source_ready[0] = mono_tready;
  assign color_tdata = source_data[1];
  assign color_tvalid = source_valid[1];
  assign color_tlast = source_last[1];
  assign color_tuser = source_user[1];
  assign source_ready[1] = color_tready;

  // a beat once offered stays until it is taken, so gaps only start after a handshake or while idle
  for (genvar s = 0; s < 2; s++) begin : source
    always @(posedge core_clk) begin
      int beat;
      if (source_valid[s] && source_ready[s]) begin
        source_taken[s] = source_taken[s] + 1;
        source_next[s] = source_next[s] + 1;
        if (source_stop[s] || source_next[s] >= source_count[s]) begin
          source_run[s] = 1'b0;
          source_stop[s] = 1'b0;
        end
      end

      if (source_valid[s] && !source_ready[s]) begin
        source_held[s] = source_held[s] + 1;
      end else if (!source_run[s]) begin
        source_valid[s] <= 1'b0;
      end else if (source_gap[s] > 0) begin
        source_gap[s] = source_gap[s] - 1;
        source_valid[s] <= 1'b0;
      end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        source_gap[s] = $urandom_range(gap_longest - 1);
        source_valid[s] <= 1'b0;
      end else begin
        beat = source_next[s];
        source_valid[s] <= 1'b1;
        source_data[s] <= s == 0 ? mono_beats[source_base[s] + beat] : color_beats[source_base[s] + beat];
        source_user[s] <= (beat == 0) ^ (source_bad_kind[s] == BAD_TUSER && beat == source_bad_beat[s]);
        source_last[s] <= (beat % 128 == 127) ^ (source_bad_kind[s] == BAD_TLAST && beat == source_bad_beat[s]);
      end
    end
  end

  // output sink and checker
  longint cycle = 0;
  longint watchdog_limit = 400000;
  bit checks_on = 1'b0;
  int sink_mode = 0;
  int sink_stall_percent = 0;
  int sink_burst_permille = 0;
  int sink_burst_longest = 1;
  int sink_burst = 0;
  int expected_stripe [64];
  int expected_head = 0;
  int expected_tail = 0;
  int expected_beat = 0;
  longint row_cycle [32];
  real row_time [32];
  bit fused_waiting = 1'b0;
  logic [31:0] fused_held_data = 32'h0;
  logic fused_held_last = 1'b0;
  logic fused_held_user = 1'b0;

  localparam int SINK_RANDOM = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_HIGH = 2;

  task automatic check_fused_beat();
    int stripe;
    int index;
    logic [31:0] want;
    logic want_last;
    logic want_user;
    if (expected_head == expected_tail) begin
      fail($sformatf("fused beat %08h taken while no stripe is expected", fused_tdata));
      return;
    end
    stripe = expected_stripe[expected_head % 64];
    index = stripe_base[stripe] + expected_beat;
    want = fused_beats[index];
    want_last = expected_beat % 128 == 127;
    want_user = expected_beat == 0;
    if (fused_tdata != want || fused_tlast != want_last || fused_tuser != want_user)
      fail($sformatf("fused mismatch, case %s stripe %0d line %0d beat %0d: got %08h last %0b user %0b, expected %08h last %0b user %0b",
                     case_name, stripe, expected_beat / 128, expected_beat % 128, fused_tdata, fused_tlast, fused_tuser,
                     want, want_last, want_user));
    if (expected_beat % 1024 == 0) begin
      row_cycle[expected_beat / 1024] = cycle;
      row_time[expected_beat / 1024] = $realtime;
    end
    expected_beat = expected_beat + 1;
    if (expected_beat == stripe_beats[stripe]) begin
      expected_beat = 0;
      expected_head = expected_head + 1;
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle == watchdog_limit)
      fatal($sformatf("watchdog time-out after %0d core_clk cycles in test %s", cycle, test_name));

    if (checks_on && fused_tvalid && fused_tready)
      check_fused_beat();

    // the beat on offer must stay, unless the core reset withdraws it
    if (checks_on && core_rst_n && fused_waiting) begin
      if (!fused_tvalid)
        fail("fused_tvalid fell before the beat was taken");
      else if (fused_tdata != fused_held_data || fused_tlast != fused_held_last || fused_tuser != fused_held_user)
        fail($sformatf("fused beat changed while stalled: %08h became %08h", fused_held_data, fused_tdata));
    end
    fused_waiting = core_rst_n && fused_tvalid && !fused_tready;
    fused_held_data = fused_tdata;
    fused_held_last = fused_tlast;
    fused_held_user = fused_tuser;

    if (sink_mode == SINK_LOW) begin
      fused_tready <= 1'b0;
    end else if (sink_mode == SINK_HIGH) begin
      fused_tready <= 1'b1;
    end else if (sink_burst > 0) begin
      sink_burst = sink_burst - 1;
      fused_tready <= 1'b0;
    end else if (sink_burst_permille > 0 && $urandom_range(999) < sink_burst_permille) begin
      sink_burst = $urandom_range(sink_burst_longest);
      fused_tready <= 1'b0;
    end else begin
      fused_tready <= $urandom_range(99) >= sink_stall_percent;
    end
  end

  // reset assertions
  // handshakes may still move on edges 1 to 3 after a pin falls, and are down from edge 4 until the logic leaves reset
  bit reset_checks = 1'b0;
  int core_low_edges = 0;
  int core_release_edges = 0;
  int apb_low_edges = 0;
  int apb_release_edges = 0;
  longint apb_edges = 0;

  always @(posedge core_clk) begin
    core_low_edges = !core_rst_n ? (core_low_edges < 1000000 ? core_low_edges + 1 : core_low_edges) : 0;
    if (reset_checks && (core_low_edges >= 5 || (core_rst_n && core_release_edges < 4))) begin
      if (mono_tvalid && mono_tready)
        fail("mono beat taken while the core is in reset");
      if (color_tvalid && color_tready)
        fail("color beat taken while the core is in reset");
      if (fused_tvalid && fused_tready)
        fail("fused beat taken while the core is in reset");
      if (mono_tready || color_tready || fused_tvalid)
        fail($sformatf("core in reset but mono_tready %0b color_tready %0b fused_tvalid %0b",
                       mono_tready, color_tready, fused_tvalid));
    end
    core_release_edges = !core_rst_n ? 0 : core_release_edges < 1000000 ? core_release_edges + 1 : core_release_edges;
  end

  always @(posedge apb_clk) begin
    apb_edges = apb_edges + 1;
    apb_low_edges = !apb_rst_n ? (apb_low_edges < 1000000 ? apb_low_edges + 1 : apb_low_edges) : 0;
    if (reset_checks && (apb_low_edges >= 5 || (apb_rst_n && apb_release_edges < 2)) && apb_pready)
      fail("apb_pready is high while the APB side is in reset");
    apb_release_edges = !apb_rst_n ? 0 : apb_release_edges < 1000000 ? apb_release_edges + 1 : apb_release_edges;
  end

  // APB master
  // the test thread posts one access at a time and this engine runs its phases
  bit apb_pending = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = 12'h0;
  logic [31:0] apb_request_data = 32'h0;
  bit apb_request_waits = 1'b0;
  logic [31:0] apb_response_data = 32'h0;
  logic apb_response_error = 1'b0;
  int apb_phase = 0;
  int apb_waited = 0;

  always @(posedge apb_clk) begin
    if (apb_phase == 0 && apb_pending) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      apb_phase = 1;
    end else if (apb_phase == 1) begin
      apb_penable <= 1'b1;
      apb_waited = 0;
      apb_phase = 2;
    end else if (apb_phase == 2) begin
      if (apb_pready || apb_waited == 64) begin
        if (!apb_pready)
          fail($sformatf("APB access to %03h got no apb_pready in 64 cycles", apb_request_address));
        else if (apb_waited != 0 && !apb_request_waits)
          fail($sformatf("APB access to %03h took %0d wait states", apb_request_address, apb_waited));
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_phase = 0;
        apb_pending = 1'b0;
      end else begin
        apb_waited = apb_waited + 1;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error_flag, input bit waits_allowed);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_waits = waits_allowed;
    apb_pending = 1'b1;
    wait (!apb_pending);
    read_data = apb_response_data;
    error_flag = apb_response_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error_flag;
    apb_access(1'b1, address, data, ignored, error_flag, 1'b0);
    if (error_flag)
      fail($sformatf("APB write to %03h answered with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error_flag;
    apb_access(1'b0, address, 32'h0, data, error_flag, 1'b0);
    if (error_flag)
      fail($sformatf("APB read of %03h answered with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic apb_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    longint start;
    start = apb_edges;
    forever begin
      apb_read(address, data);
      if ((data & mask) == value)
        return;
      if (apb_edges - start > limit) begin
        fail($sformatf("%s: register %03h reads %08h after %0d apb_clk cycles, expected %08h under mask %08h",
                       what, address, data, apb_edges - start, value, mask));
        return;
      end
    end
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // settings
  task automatic write_settings(logic [31:0] height, logic [31:0] search, logic [31:0] confidence, logic [31:0] filter);
    apb_write(ADDR_STRIPE_HEIGHT, height);
    apb_write(ADDR_SEARCH, search);
    apb_write(ADDR_CONFIDENCE, confidence);
    apb_write(ADDR_FILTER, filter);
  endtask

  task automatic expect_settings(logic [31:0] height, logic [31:0] search, logic [31:0] confidence, logic [31:0] filter,
                                 string what);
    apb_expect(ADDR_STRIPE_HEIGHT, height & MASK_STRIPE_HEIGHT, what);
    apb_expect(ADDR_SEARCH, search & MASK_SEARCH, what);
    apb_expect(ADDR_CONFIDENCE, confidence & MASK_CONFIDENCE, what);
    apb_expect(ADDR_FILTER, filter & MASK_FILTER, what);
  endtask

  task automatic commit();
    apb_write(ADDR_COMMIT, 32'h1);
    apb_poll(ADDR_COMMIT, 32'hffff_ffff, 32'h0, 64, "commit");
  endtask

  task automatic program_stripe(int stripe);
    write_settings(stripe_height[stripe], stripe_search[stripe], stripe_confidence[stripe], stripe_filter[stripe]);
    expect_settings(stripe_height[stripe], stripe_search[stripe], stripe_confidence[stripe], stripe_filter[stripe],
                    "settings read-back");
    commit();
  endtask

  function automatic bit differs_from_reset(int stripe);
    return (stripe_search[stripe] & MASK_SEARCH) != RESET_SEARCH
        && (stripe_confidence[stripe] & MASK_CONFIDENCE) != RESET_CONFIDENCE
        && (stripe_filter[stripe] & MASK_FILTER) != RESET_FILTER
        && (stripe_height[stripe] & MASK_STRIPE_HEIGHT) != RESET_STRIPE_HEIGHT;
  endfunction

  // streams
  task automatic send_stripe(int stripe);
    @(negedge core_clk);
    expected_stripe[expected_tail % 64] = stripe;
    expected_tail = expected_tail + 1;
    for (int s = 0; s < 2; s++) begin
      source_base[s] = stripe_base[stripe];
      source_count[s] = stripe_beats[stripe];
      source_next[s] = 0;
      source_stop[s] = 1'b0;
      source_gap[s] = 0;
      source_run[s] = 1'b1;
    end
  endtask

  function automatic bit sources_busy();
    return source_run[0] || source_run[1] || source_valid[0] || source_valid[1];
  endfunction

  task automatic wait_inputs(longint limit, string what);
    longint start;
    start = cycle;
    while (sources_busy()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: time-out, inputs took mono %0d and color %0d of %0d beats in %0d cycles",
                       what, source_next[0], source_next[1], source_count[0], limit));
        return;
      end
    end
  endtask

  task automatic wait_taken(int beats);
    while ((source_next[0] < beats || source_next[1] < beats) && sources_busy())
      @(negedge core_clk);
  endtask

  task automatic wait_outputs(longint limit, string what);
    longint start;
    start = cycle;
    while (expected_head != expected_tail) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: time-out, %0d of %0d fused beats of stripe %0d arrived (line %0d) in %0d cycles",
                       what, expected_beat, stripe_beats[expected_stripe[expected_head % 64]],
                       expected_stripe[expected_head % 64], expected_beat / 128, limit));
        return;
      end
    end
  endtask

  function automatic longint stripe_limit(int stripe, int slowdown);
    return longint'(slowdown) * stripe_beats[stripe] + 20000;
  endfunction

  task automatic run_stripe(int stripe, int slowdown, int done_before);
    program_stripe(stripe);
    send_stripe(stripe);
    wait_inputs(stripe_limit(stripe, slowdown), $sformatf("stripe %0d input", stripe));
    wait_outputs(stripe_limit(stripe, slowdown), $sformatf("stripe %0d output", stripe));
    apb_poll(ADDR_STRIPES, 32'hffff, done_before + 1, COPY_LIMIT, "STRIPES after a stripe");
  endtask

  // status and figures
  task automatic expect_framing(logic [1:0] bits, string what);
    apb_poll(ADDR_STATUS, 32'h300, {22'h0, bits, 8'h0}, COPY_LIMIT, what);
  endtask

  task automatic report_latency();
    logic [31:0] data;
    apb_cycles(COPY_LIMIT);
    apb_read(ADDR_LATENCY, data);
    $display("FIGURE propagation_cycles %0d", data[3:0]);
    note($sformatf("LATENCY %08h: %0d propagations, at most %0d cycles", data, data[19:8], data[3:0]));
    if ((data & ~32'h000f_ff0f) != 0)
      fail($sformatf("LATENCY reads %08h with unused bits set", data));
    if (data[19:8] == 0)
      fail("LATENCY counted no propagation");
    if (data[3:0] > PROPAGATION_LIMIT)
      fail($sformatf("vector propagation took %0d cycles, more than %0d", data[3:0], PROPAGATION_LIMIT));
  endtask

  // measured on the output between the first beats of block rows H/32 and 3H/32
  task automatic block_rate(int stripe, output real result, output real start_ns, output real end_ns);
    int rows;
    int first;
    int last;
    longint span;
    rows = stripe_beats[stripe] / 1024;
    first = rows / 4;
    last = rows - rows / 4;
    span = row_cycle[last] - row_cycle[first];
    result = real'(span) / real'((last - first) * 32);
    start_ns = row_time[first];
    end_ns = row_time[last];
    note($sformatf("block rows %0d to %0d: %0d cycles for %0d blocks; inputs held mono %0d color %0d cycles",
                   first, last, span, (last - first) * 32, source_held[0], source_held[1]));
  endtask

  task automatic steady_traffic();
    sink_mode = SINK_HIGH;
    gap_percent = 0;
  endtask

  // start-up with both resets
  task automatic start_up();
    longint start;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_cycles(4);
    reset_checks = 1'b1;
    apb_cycles(RESET_CYCLES);
    #1.1 apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checks_on = 1'b1;
    // an idle input raises tready only for a beat on offer
    start = cycle;
    while (cycle - start < 16) begin
      @(negedge core_clk);
      if (mono_tready || color_tready) begin
        fail("an input is ready after reset with no beat on offer");
        break;
      end
    end
    apb_cycles(RELEASE_LIMIT);
  endtask

  // runs
  task automatic test_workload();
    real cycles_per_block;
    real start_ns;
    real end_ns;
    logic [31:0] capability;
    int engines;
    int limit;
    load_case("workload");
    steady_traffic();
    run_stripe(0, 4, 0);
    block_rate(0, cycles_per_block, start_ns, end_ns);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    for (int s = 1; s < stripe_count; s++)
      run_stripe(s, 4, s);

    apb_read(ADDR_CAPABILITY, capability);
    engines = capability[7:0];
    $display("FIGURE sad_engines %0d", engines);
    $display("FIGURE block_cycles %0.2f", cycles_per_block);
    if (engines != ENGINES_PLANNED)
      fail($sformatf("CAPABILITY reports %0d SAD engines, expected %0d", engines, ENGINES_PLANNED));
    limit = engines == 0 ? 0 : (ENGINE_CYCLES_PER_BLOCK + engines - 1) / engines;
    limit = limit > INPUT_CYCLES_PER_BLOCK ? limit : INPUT_CYCLES_PER_BLOCK;
    if (cycles_per_block > real'(limit))
      fail($sformatf("block rate %0.2f cycles exceeds the expected %0d", cycles_per_block, limit));
    report_latency();
    expect_framing(2'b00, "framing errors after a clean run");
  endtask

  task automatic test_worstcase();
    real cycles_per_block;
    real start_ns;
    real end_ns;
    load_case("worstcase");
    steady_traffic();
    run_stripe(0, 4, 0);
    block_rate(0, cycles_per_block, start_ns, end_ns);
    $display("FIGURE worst_block_cycles %0.2f", cycles_per_block);
    for (int s = 1; s < stripe_count; s++)
      run_stripe(s, 4, s);
    report_latency();
    expect_framing(2'b00, "framing errors after a clean run");
  endtask

  task automatic test_detail();
    load_case("detail");
    steady_traffic();
    for (int s = 0; s < stripe_count; s++)
      run_stripe(s, 4, s);
    report_latency();
    expect_framing(2'b00, "framing errors after a clean run");
  endtask

  // a height of 0 acts as 1, which the still frame uses when its case asks for one unit
  task automatic test_still();
    logic [31:0] height;
    load_case("still");
    if (stripe_count != 1 || stripe_beats[0] != 128 * 32)
      fatal("case still must be one stripe of 32 lines");
    steady_traffic();
    height = stripe_height[0][7:0] == 1 ? 32'h0 : stripe_height[0];
    write_settings(height, stripe_search[0], stripe_confidence[0], stripe_filter[0]);
    expect_settings(height, stripe_search[0], stripe_confidence[0], stripe_filter[0], "settings read-back");
    commit();
    apb_expect(ADDR_STATUS, 32'h0, "STATUS while idle");
    send_stripe(0);
    wait_taken(128);
    apb_poll(ADDR_STATUS, 32'h1, 32'h1, COPY_LIMIT, "STATUS in-stripe bit");
    wait_inputs(stripe_limit(0, 4), "still frame input");
    wait_outputs(stripe_limit(0, 4), "still frame output, last line");
    apb_poll(ADDR_STATUS, 32'h1, 32'h0, COPY_LIMIT, "STATUS in-stripe bit after the stripe");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, 32'h1, COPY_LIMIT, "STRIPES after the still frame");
    core_cycles(2000);
    report_latency();
    expect_framing(2'b00, "framing errors after a clean run");
  endtask

  // commits during the first stripe go to the free bank, the last one wins, and shadow writes after it do not leak
  task automatic test_banks();
    logic [31:0] junk_height;
    load_case("banks");
    if (stripe_count < 2)
      fatal("case banks must hold two stripes");
    if (stripe_search[0] == stripe_search[1] || stripe_confidence[0] == stripe_confidence[1]
        || stripe_filter[0] == stripe_filter[1])
      fatal("case banks must change its settings between the stripes");
    steady_traffic();
    program_stripe(0);
    send_stripe(0);
    wait_taken(256);

    junk_height = stripe_height[1][7:0] == 3 ? 32'h4 : 32'h3;
    write_settings(junk_height, stripe_search[1] ^ 32'h5a, stripe_confidence[1] ^ 32'h0a05, stripe_filter[1] ^ 32'h12_3456);
    commit();
    write_settings(stripe_height[1], stripe_search[1], stripe_confidence[1], stripe_filter[1]);
    apb_write(ADDR_COMMIT, 32'h1);
    write_settings(junk_height, stripe_search[0] ^ 32'h33, stripe_confidence[0] ^ 32'h0501, stripe_filter[0] ^ 32'h65_4321);
    apb_poll(ADDR_COMMIT, 32'hffff_ffff, 32'h0, 64, "commit");
    if (!sources_busy())
      fail("the commits did not fit inside the first stripe");
    apb_expect(ADDR_STRIPES, 32'h0, "STRIPES during the first stripe");

    wait_inputs(stripe_limit(0, 4), "stripe 0 input");
    send_stripe(1);
    wait_inputs(stripe_limit(0, 4) + stripe_limit(1, 4), "stripe 1 input");
    wait_outputs(stripe_limit(1, 4), "stripe 1 output");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, 32'h2, COPY_LIMIT, "STRIPES after two stripes");
    expect_settings(junk_height, stripe_search[0] ^ 32'h33, stripe_confidence[0] ^ 32'h0501, stripe_filter[0] ^ 32'h65_4321,
                    "shadow after the commits");
    report_latency();
    expect_framing(2'b00, "framing errors after a clean run");
  endtask

  // framing faults in mid-stripe are counted as normal beats and only raise the error bits
  task automatic test_backpressure();
    load_case("banks");
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 45;
    sink_burst_permille = 2;
    sink_burst_longest = 400;
    gap_percent = 30;
    gap_longest = 6;
    for (int s = 0; s < stripe_count; s++) begin
      source_bad_kind[0] = s == 0 ? BAD_TLAST : BAD_NONE;
      source_bad_beat[0] = 128 * 3 + 127;
      source_bad_kind[1] = s == stripe_count - 1 ? BAD_TUSER : BAD_NONE;
      source_bad_beat[1] = 128 * 5 + 17;
      run_stripe(s, 8, s);
    end
    expect_framing(2'b11, "framing error bits after corrupted tlast and tuser");
    apb_write(ADDR_STATUS, 32'h300);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing the framing errors");
    report_latency();
  endtask

  // reset of the core alone, while back-pressured, with valid and ready then high on every stream
  task automatic test_core_reset();
    logic [31:0] latency;
    longint release_cycle;
    longint taken [2];
    longint first_taken [2];
    load_case("detail");
    if (!differs_from_reset(0))
      fatal("case detail must differ from every setting's reset value");
    steady_traffic();
    run_stripe(0, 4, 0);
    apb_cycles(COPY_LIMIT);
    apb_read(ADDR_LATENCY, latency);
    if (latency[19:8] == 0)
      fail("LATENCY counted no propagation before the reset");

    sink_mode = SINK_RANDOM;
    sink_stall_percent = 50;
    gap_percent = 20;
    gap_longest = 4;
    send_stripe(0);
    wait_taken(stripe_beats[0] / 2);
    gap_percent = 0;
    sink_mode = SINK_LOW;
    core_cycles(300);
    while (!(source_valid[0] && source_valid[1]) && sources_busy())
      @(negedge core_clk);
    sink_mode = SINK_HIGH;
    @(posedge core_clk);
    #(0.3 * core_period);
    if (!fused_tvalid)
      note("no fused beat was on offer when the core reset fell");
    core_rst_n = 1'b0;

    // beats taken on the first edges after the fall still belong to the abandoned stripe
    core_cycles(5);
    expected_head = expected_tail;
    expected_beat = 0;
    for (int s = 0; s < 2; s++) begin
      source_stop[s] = 1'b1;
      taken[s] = source_taken[s];
      first_taken[s] = -1;
    end
    core_cycles(RESET_CYCLES - 5);
    core_rst_n = 1'b1;
    release_cycle = cycle;

    // the beat held across the reset has no tuser, so the idle core must take it and flag it
    while ((first_taken[0] < 0 || first_taken[1] < 0) && cycle - release_cycle <= 64) begin
      @(negedge core_clk);
      for (int s = 0; s < 2; s++)
        if (first_taken[s] < 0 && source_taken[s] != taken[s])
          first_taken[s] = cycle - release_cycle;
    end
    note($sformatf("after the core reset the first beats were taken in cycles mono %0d color %0d", first_taken[0], first_taken[1]));
    if (first_taken[0] < 0 || first_taken[0] > RELEASE_LIMIT || first_taken[1] < 0 || first_taken[1] > RELEASE_LIMIT)
      fail($sformatf("inputs not taken within %0d cycles of the core reset release", RELEASE_LIMIT));
    if (sources_busy())
      fail("a source still holds a beat after the core reset");

    expect_framing(2'b11, "framing errors from the first beats after the core reset");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, 32'h0, COPY_LIMIT, "STRIPES after the core reset");
    apb_poll(ADDR_LATENCY, 32'hffff_ffff, 32'h0, COPY_LIMIT, "LATENCY after the core reset");
    expect_settings(stripe_height[0], stripe_search[0], stripe_confidence[0], stripe_filter[0], "settings after the core reset");
    apb_write(ADDR_STATUS, 32'h300);
    apb_cycles(COPY_LIMIT);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing the framing errors");

    // no commit: the core must use the committed copy that it asked for
    steady_traffic();
    send_stripe(0);
    wait_inputs(stripe_limit(0, 4), "stripe after the core reset, input");
    wait_outputs(stripe_limit(0, 4), "stripe after the core reset, output");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, 32'h1, COPY_LIMIT, "STRIPES after the stripe that followed the core reset");
    report_latency();
    expect_framing(2'b00, "framing errors after the stripe that followed the core reset");
  endtask

  // APB reset alone in mid-stripe, then an access that is pending when the APB side leaves reset
  task automatic apb_reset_pulse(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    logic error_flag;
    longint release_edge;
    longint done_edge;
    @(posedge apb_clk);
    #1.7 apb_rst_n = 1'b0;
    fork
      begin
        apb_cycles(RESET_CYCLES - 3);
        apb_access(write, address, data, read_data, error_flag, 1'b1);
        done_edge = apb_edges;
      end
      begin
        apb_cycles(RESET_CYCLES);
        #2.2 apb_rst_n = 1'b1;
        release_edge = apb_edges;
      end
    join
    note($sformatf("the access pending across the APB reset completed %0d cycles after the release", done_edge - release_edge));
    if (done_edge - release_edge > RELEASE_LIMIT)
      fail($sformatf("the APB side took %0d cycles to leave reset", done_edge - release_edge));
    if (error_flag)
      fail("the first access after the APB reset answered with pslverr");
  endtask

  task automatic test_apb_reset(int commits);
    logic [31:0] data;
    load_case("detail");
    if (!differs_from_reset(0))
      fatal("case detail must differ from every setting's reset value");
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 10;
    gap_percent = 10;
    gap_longest = 3;

    if (commits == 2) begin
      write_settings(stripe_height[0], stripe_search[0] ^ 32'h3c, stripe_confidence[0] ^ 32'h0f03, stripe_filter[0] ^ 32'h00_0777);
      commit();
      program_stripe(0);
      send_stripe(0);
      wait_inputs(stripe_limit(0, 4), "first stripe input");
      wait_outputs(stripe_limit(0, 4), "first stripe output");
      apb_poll(ADDR_STRIPES, 32'hffff_ffff, 32'h1, COPY_LIMIT, "STRIPES after the first stripe");
    end else begin
      program_stripe(0);
    end

    send_stripe(0);
    wait_taken(stripe_beats[0] / 3);
    if (commits == 2) begin
      // this commit carries the settings that the core already holds, so it may land or be dropped
      write_settings(stripe_height[0], stripe_search[0], stripe_confidence[0], stripe_filter[0]);
      apb_write(ADDR_COMMIT, 32'h1);
      apb_reset_pulse(1'b0, ADDR_STRIPE_HEIGHT, 32'h0, data);
      if (data != RESET_STRIPE_HEIGHT)
        fail($sformatf("first read after the APB reset returned %08h, expected %08h", data, RESET_STRIPE_HEIGHT));
      expect_settings(RESET_STRIPE_HEIGHT, RESET_SEARCH, RESET_CONFIDENCE, RESET_FILTER, "settings after the APB reset");
    end else begin
      apb_reset_pulse(1'b1, ADDR_SEARCH, 32'ha7, data);
      expect_settings(RESET_STRIPE_HEIGHT, 32'ha7, RESET_CONFIDENCE, RESET_FILTER, "settings after the APB reset");
    end
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after the APB reset");
    apb_poll(ADDR_STATUS, 32'h301, 32'h001, COPY_LIMIT, "STATUS after the APB reset, in a stripe");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, commits - 1, COPY_LIMIT, "STRIPES after the APB reset");
    if (!sources_busy())
      fail("the APB reset did not fall inside the stripe");

    wait_inputs(stripe_limit(0, 4), "stripe across the APB reset, input");
    wait_outputs(stripe_limit(0, 4), "stripe across the APB reset, output");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, commits, COPY_LIMIT, "STRIPES after the stripe across the APB reset");

    // no commit: the core keeps its banks
    send_stripe(0);
    wait_inputs(stripe_limit(0, 4), "stripe after the APB reset, input");
    wait_outputs(stripe_limit(0, 4), "stripe after the APB reset, output");
    apb_poll(ADDR_STRIPES, 32'hffff_ffff, commits + 1, COPY_LIMIT, "STRIPES after the stripe that followed the APB reset");
    if (commits == 2)
      commit();
    report_latency();
    expect_framing(2'b00, "framing errors after the APB reset run");
  endtask

  // register map
  task automatic expect_pslverr(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error_flag;
    string kind;
    kind = write ? "write" : "read";
    apb_access(write, address, 32'hffff_ffff, data, error_flag, 1'b0);
    if (!error_flag)
      fail($sformatf("%s of unmapped address %03h completed without pslverr", kind, address));
  endtask

  logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a};

  task automatic check_masks();
    for (int i = 0; i < 9; i++) begin
      if (map_mask[i] != 0) begin
        for (int k = 0; k < 4; k++) begin
          apb_write(map_address[i], patterns[k]);
          apb_expect(map_address[i], patterns[k] & map_mask[i], $sformatf("write mask after writing %08h", patterns[k]));
        end
        apb_write(map_address[i], map_reset[i]);
      end
    end
  endtask

  task automatic send_loose_beat(int stream);
    longint start;
    @(negedge core_clk);
    source_base[stream] = 0;
    source_count[stream] = 1;
    source_next[stream] = 1;
    source_stop[stream] = 1'b1;
    source_gap[stream] = 0;
    source_run[stream] = 1'b1;
    start = cycle;
    while (sources_busy() && cycle - start <= 64)
      @(negedge core_clk);
    if (sources_busy())
      fatal($sformatf("a beat without tuser was not taken while idle on input %0d (0 mono, 1 color)", stream));
  endtask

  logic [11:0] map_address [9] = '{ADDR_CAPABILITY, ADDR_COMMIT, ADDR_STATUS, ADDR_STRIPE_HEIGHT, ADDR_SEARCH,
                                    ADDR_CONFIDENCE, ADDR_FILTER, ADDR_LATENCY, ADDR_STRIPES};
  logic [31:0] map_reset [9] = '{RESET_CAPABILITY, 32'h0, 32'h0, RESET_STRIPE_HEIGHT, RESET_SEARCH,
                                 RESET_CONFIDENCE, RESET_FILTER, 32'h0, 32'h0};
  logic [31:0] map_mask [9] = '{32'h0, 32'h0, 32'h0, MASK_STRIPE_HEIGHT, MASK_SEARCH, MASK_CONFIDENCE, MASK_FILTER, 32'h0, 32'h0};

  task automatic expect_reset_values(string what);
    for (int i = 0; i < 9; i++)
      apb_expect(map_address[i], map_reset[i], what);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error_flag;
    logic [11:0] unmapped [8];
    load_case("still");
    steady_traffic();
    expect_reset_values("reset value");

    check_masks();

    // read-only registers ignore writes
    for (int i = 0; i < 9; i++)
      if (map_mask[i] == 0 && map_address[i] != ADDR_COMMIT)
        apb_access(1'b1, map_address[i], ~map_reset[i], data, error_flag, 1'b0);
    apb_write(ADDR_COMMIT, 32'h0);
    expect_reset_values("after writes to read-only bits");

    // unmapped addresses, including aliases of mapped ones
    unmapped = '{12'h024, 12'h028, 12'h03c, 12'h10c, 12'h40c, 12'h80c, 12'h814, 12'hffc};
    for (int i = 0; i < 8; i++) begin
      expect_pslverr(1'b0, unmapped[i]);
      expect_pslverr(1'b1, unmapped[i]);
    end
    expect_reset_values("after writes to unmapped addresses");

    // byte address bits 1:0 are ignored
    apb_write(ADDR_SEARCH | 12'h3, 32'h0000_0042);
    apb_expect(ADDR_SEARCH | 12'h2, 32'h0000_0042, "SEARCH through byte address 012");
    apb_write(ADDR_SEARCH, RESET_SEARCH);

    // COMMIT reads 1 until the core has the copy, then 0
    write_settings(stripe_height[0], stripe_search[0], stripe_confidence[0], stripe_filter[0]);
    apb_write(ADDR_COMMIT, 32'hffff_ffff);
    apb_read(ADDR_COMMIT, data);
    if (data != 32'h1)
      fail($sformatf("COMMIT reads %08h straight after the write, expected 00000001", data));
    apb_poll(ADDR_COMMIT, 32'hffff_ffff, 32'h0, 64, "COMMIT to clear");
    apb_poll(ADDR_STATUS, 32'h2, 32'h0, COPY_LIMIT, "STATUS commit bit after the commit");

    // a beat without tuser while idle is dropped and flagged, per input
    send_loose_beat(0);
    expect_framing(2'b01, "mono framing error");
    send_loose_beat(1);
    expect_framing(2'b11, "mono and color framing errors");
    apb_expect(ADDR_STATUS, 32'h300, "STATUS with both framing errors, idle");
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h300, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h100);
    apb_expect(ADDR_STATUS, 32'h200, "STATUS after clearing bit 8");
    apb_cycles(COPY_LIMIT);
    apb_expect(ADDR_STATUS, 32'h200, "STATUS bit 8 stays clear after a status copy");
    apb_write(ADDR_STATUS, 32'h200);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing bit 9");
    apb_expect(ADDR_STRIPES, 32'h0, "STRIPES after dropped beats");
    core_cycles(500);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "workload")
      watchdog_limit = 120000;
    else if (test_name == "backpressure")
      watchdog_limit = 250000;
    else if (test_name == "apb")
      watchdog_limit = 60000;
    else
      watchdog_limit = 100000;
    start_up();

    if (test_name == "workload")
      test_workload();
    else if (test_name == "still")
      test_still();
    else if (test_name == "worstcase")
      test_worstcase();
    else if (test_name == "banks")
      test_banks();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "apb_reset_one")
      test_apb_reset(1);
    else if (test_name == "apb_reset_two")
      test_apb_reset(2);
    else if (test_name == "apb")
      test_apb();
    else if (test_name == "detail")
      test_detail();
    else
      fail($sformatf("unknown test '%s'", test_name));

    core_cycles(200);
    if (expected_head != expected_tail || sources_busy())
      fail("the run ended with traffic outstanding");
    finish_run();
  end

endmodule
