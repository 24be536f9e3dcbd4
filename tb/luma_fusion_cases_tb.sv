`timescale 1ns/1ps

module luma_fusion_cases_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_STRIPES = 4;
  localparam int MAX_SEGMENTS = 40;
  localparam int MAX_LINES = 256;
  localparam int MAX_INPUT_LINES = 512;
  localparam int MAX_ERRORS = 5;
  localparam logic [31:0] EMPTY = 32'hffff_ffff;

  // register map
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STRIPE_HEIGHT = 12'h00c;
  localparam logic [11:0] ADDR_SEARCH = 12'h010;
  localparam logic [11:0] ADDR_CONFIDENCE = 12'h014;
  localparam logic [11:0] ADDR_FILTER = 12'h018;
  localparam logic [11:0] ADDR_LATENCY = 12'h01c;
  localparam logic [11:0] ADDR_STRIPES = 12'h020;

  localparam logic [31:0] RESET_STRIPE_HEIGHT = 32'h0000_0008;
  localparam logic [31:0] RESET_SEARCH = 32'h0000_0010;
  localparam logic [31:0] MASK_SEARCH = 32'h0000_00ff;
  localparam logic [31:0] RESET_CONFIDENCE = 32'h0000_1004;
  localparam logic [31:0] RESET_FILTER = 32'h0000_1900;

  localparam logic [31:0] STATUS_MONO_FRAMING = 32'h100;
  localparam logic [31:0] STATUS_COLOR_FRAMING = 32'h200;
  localparam logic [31:0] STATUS_TAG = 32'h400;
  localparam logic [31:0] STATUS_ERRORS = 32'h700;
  localparam logic [31:0] STATUS_IN_STRIPE = 32'h1;
  localparam logic [31:0] STATUS_COMMIT = 32'h2;

  // bench expectations
  localparam int RESET_CYCLES = 12;
  localparam int RELEASE_LIMIT = 16;
  localparam int COPY_LIMIT = 80;
  localparam int APB_RISE_LIMIT = 6;
  localparam real EDGE_WINDOW = 0.1;
  localparam real LINE_CYCLES_LIMIT = 129.0;
  localparam int DROP_CYCLES = 400;
  localparam logic [31:0] TALLEST = 32'h0000_00ff;
  localparam int TALL_LINES = 104;
  localparam int TALLEST_LINES = 8160;
  localparam int TALLEST_TAIL = 32;
  localparam real BLOCK_CYCLES_LIMIT = 32.0;

  // clocks
  // each generator notes the time and number of its rising edge just before making it
  real core_period = 1.0;
  logic core_clk = 1'b0;
  real core_rise = 0.0;
  longint core_edges = 0;
  localparam real APB_PERIOD = 5.002;
  logic apb_clk = 1'b0;
  real apb_rise = 0.0;
  longint apb_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_rise = $realtime;
      core_edges = core_edges + 1;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // apb_clk runs 2 ps slow of 5 ns so that its phase against core_clk sweeps during a run
  initial begin
    #1.37;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_rise = $realtime;
      apb_edges = apb_edges + 1;
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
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
  // each source plays a list of segments: beats first to end - 1 of a case stripe, with the stripe tag on beat 0
  int segment_stripe [2][MAX_SEGMENTS];
  int segment_first [2][MAX_SEGMENTS];
  int segment_end [2][MAX_SEGMENTS];
  logic [5:0] segment_tag [2][MAX_SEGMENTS];
  int segment_scene [2][MAX_SEGMENTS];
  int segment_count [2];
  int segment_now [2];

  logic [31:0] source_data [2];
  logic source_valid [2];
  logic source_last [2];
  logic source_user [2];
  logic source_ready [2];
  int source_next [2];
  bit source_pause [2];
  int source_gap [2];
  longint source_taken [2];
  longint source_held [2];
  longint source_done_cycle [2];
  longint input_line_cycle [MAX_INPUT_LINES];
  longint source_start_cycle [2];
  int source_start_segment [2];
  int gap_percent = 0;
  int gap_longest = 1;
  longint cycle = 0;

  initial begin
    for (int s = 0; s < 2; s++) begin
      source_data[s] = 32'h0;
      source_valid[s] = 1'b0;
      source_last[s] = 1'b0;
      source_user[s] = 1'b0;
      source_next[s] = 0;
      source_pause[s] = 1'b0;
      source_gap[s] = 0;
      source_taken[s] = 0;
      source_held[s] = 0;
      source_done_cycle[s] = 0;
      source_start_cycle[s] = -1;
      source_start_segment[s] = -1;
      segment_count[s] = 0;
      segment_now[s] = 0;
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

  // procedural scenes, with the formulas of model/gen_cases.py
  localparam int SCENE_TEXTURE = 0;
  localparam int SCENE_FLAT = 1;
  localparam int SCENE_NOISE = 2;
  localparam int SCENE_NONE = -1;

  int scene_seed = 1;
  int scene_shift_x = 0;
  int scene_shift_y = 0;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int lattice(int x, int y, int seed);
    logic [31:0] key;
    key = {y[15:0], x[15:0]} ^ (32'(seed) * 32'h9e37_79b9);
    return int'(mix(key) & 32'd1023) - 512;
  endfunction

  function automatic int layer(int x, int y, int shift, int seed);
    int size;
    int column;
    int row;
    int fraction_x;
    int fraction_y;
    int top;
    int bottom;
    size = 1 << shift;
    column = x >>> shift;
    row = y >>> shift;
    fraction_x = x & (size - 1);
    fraction_y = y & (size - 1);
    top = lattice(column, row, seed) * (size - fraction_x) + lattice(column + 1, row, seed) * fraction_x;
    bottom = lattice(column, row + 1, seed) * (size - fraction_x) + lattice(column + 1, row + 1, seed) * fraction_x;
    return (top * (size - fraction_y) + bottom * fraction_y) >>> (2 * shift);
  endfunction

  function automatic int texture(int x, int y, int seed);
    int value;
    x = x + 64;
    y = y + 64;
    value = 512 + ((3 * layer(x, y, 5, seed)) >>> 2) + (layer(x, y, 3, seed + 1) >>> 1) + (layer(x, y, 1, seed + 2) >>> 2)
          + (lattice(x, y, seed + 3) >>> 3);
    return value < 0 ? 0 : value > 1023 ? 1023 : value;
  endfunction

  function automatic logic [9:0] scene_pixel(int scene, int s, int x, int y);
    case (scene)
      SCENE_TEXTURE: return 10'(s == 0 ? texture(x, y, scene_seed) : texture(x + scene_shift_x, y + scene_shift_y, scene_seed));
      SCENE_FLAT: return 10'd512;
      default: return 10'(lattice(x, y, scene_seed + s) + 512);
    endcase
  endfunction

  // the ignored bits (31:26 everywhere, 15:10 but on the first beat) carry random values
  function automatic logic [31:0] input_word(int s, int segment, int beat, logic [5:0] tag);
    logic [31:0] word;
    int stripe;
    int scene;
    stripe = segment_stripe[s][segment];
    scene = segment_scene[s][segment];
    if (scene != SCENE_NONE) begin
      word = 32'h0;
      word[9:0] = scene_pixel(scene, s, 2 * (beat % 128), beat / 128);
      word[25:16] = scene_pixel(scene, s, 2 * (beat % 128) + 1, beat / 128);
    end else begin
      word = s == 0 ? mono_beats[stripe_base[stripe] + beat] : color_beats[stripe_base[stripe] + beat];
    end
    word[31:26] = 6'($urandom);
    word[15:10] = beat == 0 ? tag : 6'($urandom);
    return word;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : source
    always @(posedge core_clk) begin
      int beat;
      int now;
      if (source_valid[s] && source_ready[s]) begin
        if (s == 0 && source_next[s] % 128 == 0 && source_next[s] / 128 < MAX_INPUT_LINES)
          input_line_cycle[source_next[s] / 128] = cycle;
        if (source_next[s] == 0) begin
          source_start_cycle[s] = cycle;
          source_start_segment[s] = segment_now[s];
        end
        source_taken[s] = source_taken[s] + 1;
        source_next[s] = source_next[s] + 1;
        if (source_next[s] >= segment_end[s][segment_now[s]]) begin
          segment_now[s] = segment_now[s] + 1;
          if (segment_now[s] < segment_count[s])
            source_next[s] = segment_first[s][segment_now[s]];
          else
            source_done_cycle[s] = cycle;
        end
      end

      if (source_valid[s] && !source_ready[s] && !source_pause[s]) begin
        source_held[s] = source_held[s] + 1;
      end else if (source_pause[s] || segment_now[s] >= segment_count[s]) begin
        source_valid[s] <= 1'b0;
      end else if (source_gap[s] > 0) begin
        source_gap[s] = source_gap[s] - 1;
        source_valid[s] <= 1'b0;
      end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        source_gap[s] = $urandom_range(gap_longest - 1);
        source_valid[s] <= 1'b0;
      end else begin
        now = segment_now[s];
        beat = source_next[s];
        source_valid[s] <= 1'b1;
        source_data[s] <= input_word(s, now, beat, segment_tag[s][now]);
        source_user[s] <= beat == 0;
        source_last[s] <= beat % 128 == 127;
      end
    end
  end

  task automatic queue_segment(int s, int stripe, int first, int stop, int tag);
    int index;
    index = segment_count[s];
    if (index >= MAX_SEGMENTS)
      fatal("too many segments queued on one source");
    segment_stripe[s][index] = stripe;
    segment_first[s][index] = first;
    segment_end[s][index] = stop;
    segment_tag[s][index] = 6'(tag);
    segment_scene[s][index] = SCENE_NONE;
    if (segment_now[s] == index)
      source_next[s] = first;
    segment_count[s] = index + 1;
  endtask

  task automatic queue_stripe(int s, int stripe, int tag);
    queue_segment(s, stripe, 0, stripe_beats[stripe], tag);
  endtask

  task automatic queue_scene(int s, int scene, int lines, int tag);
    queue_segment(s, 0, 0, 128 * lines, tag);
    segment_scene[s][segment_count[s] - 1] = scene;
  endtask

  function automatic bit source_busy(int s);
    return segment_now[s] < segment_count[s] || source_valid[s];
  endfunction

  function automatic bit sources_busy();
    return source_busy(0) || source_busy(1);
  endfunction

  // output sink and checker
  longint watchdog_limit = 150000;
  bit checks_on = 1'b0;
  int sink_mode = 0;
  int sink_stall_percent = 0;
  int expected_stripe [64];
  int expected_head = 0;
  int expected_tail = 0;
  int expected_beat = 0;
  longint line_cycle [MAX_LINES];
  bit fused_waiting = 1'b0;
  logic [31:0] fused_held_data = 32'h0;
  logic fused_held_last = 1'b0;
  logic fused_held_user = 1'b0;

  localparam int SINK_RANDOM = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_HIGH = 2;

  // expected outputs other than a case stripe
  localparam int OUTPUT_TALLEST = -1;
  localparam int OUTPUT_UNCHECKED = -2;
  localparam int OUTPUT_RESET_VALUES = -3;

  int unchecked_lines = 32;
  logic [31:0] tallest_sums [0:TALLEST_LINES - 1];
  logic [31:0] tallest_tail [0:128 * TALLEST_TAIL - 1];
  logic [31:0] reset_fused [0:128 * MAX_LINES - 1];
  int reset_lines = 0;
  logic [31:0] line_sum = 32'h0;
  longint output_done_cycle = 0;

  task automatic expect_stripe(int stripe);
    expected_stripe[expected_tail % 64] = stripe;
    expected_tail = expected_tail + 1;
  endtask

  function automatic string stripe_label(int stripe);
    case (stripe)
      OUTPUT_TALLEST: return "of 8160 lines";
      OUTPUT_UNCHECKED: return "of a procedural scene";
      OUTPUT_RESET_VALUES: return "1 at the reset values";
      default: return $sformatf("%0d", stripe);
    endcase
  endfunction

  function automatic int expected_beats(int stripe);
    case (stripe)
      OUTPUT_TALLEST: return 128 * TALLEST_LINES;
      OUTPUT_UNCHECKED: return 128 * unchecked_lines;
      OUTPUT_RESET_VALUES: return 128 * 32 * RESET_STRIPE_HEIGHT;
      default: return stripe_beats[stripe];
    endcase
  endfunction

  // the tallest stripe is checked by a sum over each line and beat by beat in its last lines
  function automatic logic [31:0] next_line_sum(logic [31:0] sum, logic [31:0] beat);
    return (sum ^ beat) * 32'h0100_0193;
  endfunction

  task automatic expected_word(int stripe, int beat, output logic [31:0] want);
    int line;
    want = fused_tdata;
    line = beat / 128;
    if (stripe == OUTPUT_TALLEST) begin
      if (beat % 128 == 0)
        line_sum = 32'h811c_9dc5;
      line_sum = next_line_sum(line_sum, fused_tdata);
      if (line >= TALLEST_LINES - TALLEST_TAIL)
        want = tallest_tail[beat - 128 * (TALLEST_LINES - TALLEST_TAIL)];
      if (beat % 128 == 127 && line_sum != tallest_sums[line])
        fail($sformatf("fused line %0d of the tallest stripe sums to %08h, expected %08h", line, line_sum,
                       tallest_sums[line]));
    end else if (stripe == OUTPUT_RESET_VALUES) begin
      if (line < reset_lines)
        want = reset_fused[beat];
    end else if (stripe >= 0) begin
      want = fused_beats[stripe_base[stripe] + beat];
    end
  endtask

  function automatic bit output_pending();
    return expected_head != expected_tail;
  endfunction

  task automatic check_fused_beat();
    int stripe;
    logic [31:0] want;
    logic want_last;
    logic want_user;
    if (expected_head == expected_tail) begin
      fail($sformatf("fused beat %08h taken while no stripe is expected", fused_tdata));
      return;
    end
    stripe = expected_stripe[expected_head % 64];
    want_last = expected_beat % 128 == 127;
    want_user = expected_beat == 0;
    expected_word(stripe, expected_beat, want);
    if (fused_tdata != want || fused_tlast != want_last || fused_tuser != want_user)
      fail($sformatf("fused mismatch, case %s stripe %s line %0d beat %0d: got %08h last %0b user %0b, expected %08h last %0b user %0b",
                     case_name, stripe_label(stripe), expected_beat / 128, expected_beat % 128, fused_tdata, fused_tlast, fused_tuser,
                     want, want_last, want_user));
    if (expected_beat % 128 == 0 && expected_beat / 128 < MAX_LINES)
      line_cycle[expected_beat / 128] = cycle;
    expected_beat = expected_beat + 1;
    if (expected_beat == expected_beats(stripe)) begin
      expected_beat = 0;
      expected_head = expected_head + 1;
      output_done_cycle = cycle;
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

    if (sink_mode == SINK_LOW)
      fused_tready <= 1'b0;
    else if (sink_mode == SINK_HIGH)
      fused_tready <= 1'b1;
    else
      fused_tready <= $urandom_range(99) >= sink_stall_percent;
  end

  // reset checks
  // edges are numbered from 1 after each change of a pin; handshakes may still move on edges 1 to 3 after a fall
  bit reset_checks = 1'b0;
  bit timing_checks = 1'b0;
  longint core_fall_edge = 0;
  longint core_release_edge = -1000;
  longint apb_fall_edge = 0;
  longint apb_release_edge = -1000;
  bit fused_offered_at_fall = 1'b0;
  logic [31:0] fused_data_at_fall = 32'h0;
  int core_falls = 0;
  int apb_falls = 0;

  always @(posedge core_clk) begin
    longint after;
    bit quiet;
    if (reset_checks) begin
      quiet = 1'b0;
      if (!core_rst_n) begin
        after = core_edges - core_fall_edge;
        quiet = after >= 5;
        if (fused_offered_at_fall && after <= 3 && (!fused_tvalid || fused_tdata != fused_data_at_fall))
          fail($sformatf("the fused beat on offer was withdrawn or changed on edge %0d after core_rst_n fell", after));
      end else begin
        after = core_edges - core_release_edge;
        quiet = after <= 4;
      end
      if (quiet) begin
        if (mono_tready || color_tready || fused_tvalid)
          fail($sformatf("core_rst_n %0b, edge %0d after its change: mono_tready %0b color_tready %0b fused_tvalid %0b",
                         core_rst_n, after, mono_tready, color_tready, fused_tvalid));
        if ((mono_tvalid && mono_tready) || (color_tvalid && color_tready) || (fused_tvalid && fused_tready))
          fail($sformatf("a stream transfer completed on edge %0d after core_rst_n changed to %0b", after, core_rst_n));
      end
    end
  end

  always @(posedge apb_clk) begin
    longint after;
    bit quiet;
    if (reset_checks) begin
      if (!apb_rst_n) begin
        after = apb_edges - apb_fall_edge;
        quiet = after >= 5;
      end else begin
        after = apb_edges - apb_release_edge;
        quiet = after <= 2;
      end
      if (quiet && apb_pready)
        fail($sformatf("apb_pready is high on edge %0d after apb_rst_n changed to %0b", after, apb_rst_n));
    end
  end

  // handshakes change only just after a rising edge of their own clock
  task automatic check_timing(string name, real rise_time);
    if (timing_checks && $realtime - rise_time > EDGE_WINDOW)
      fail($sformatf("%s changed %0.3f ns after the last rising edge of its clock", name, $realtime - rise_time));
  endtask

  always @(mono_tready) check_timing("mono_tready", core_rise);
  always @(color_tready) check_timing("color_tready", core_rise);
  always @(fused_tvalid) check_timing("fused_tvalid", core_rise);
  always @(apb_pready) check_timing("apb_pready", apb_rise);

  // reset pulses at a given time before a rising edge of their own clock
  task automatic core_reset_fall(real before_edge);
    @(posedge core_clk);
    #(core_period - before_edge);
    fused_offered_at_fall = fused_waiting && !fused_tready;
    fused_data_at_fall = fused_tdata;
    core_fall_edge = core_edges;
    core_rst_n = 1'b0;
    core_falls = core_falls + 1;
  endtask

  task automatic core_reset_release(real before_edge);
    @(posedge core_clk);
    #(core_period - before_edge);
    core_release_edge = core_edges;
    core_rst_n = 1'b1;
    fused_offered_at_fall = 1'b0;
  endtask

  task automatic apb_reset_fall(real before_edge);
    @(posedge apb_clk);
    #(APB_PERIOD - before_edge);
    apb_fall_edge = apb_edges;
    apb_rst_n = 1'b0;
    apb_falls = apb_falls + 1;
  endtask

  task automatic apb_reset_release(real before_edge);
    @(posedge apb_clk);
    #(APB_PERIOD - before_edge);
    apb_release_edge = apb_edges;
    apb_rst_n = 1'b1;
  endtask

  // edges counted from the last fall of core_rst_n
  task automatic core_edges_after_fall(int count);
    while (core_edges - core_fall_edge < count)
      @(negedge core_clk);
  endtask

  // APB master
  // the test thread posts one access at a time and this engine runs its phases
  bit apb_pending = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = 12'h0;
  logic [31:0] apb_request_data = 32'h0;
  bit apb_request_waits = 1'b0;
  logic [31:0] apb_response_data = 32'h0;
  logic apb_response_error = 1'b0;
  longint apb_response_edge = 0;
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
        apb_response_edge = apb_edges;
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

  task automatic commit();
    apb_write(ADDR_COMMIT, 32'h1);
    apb_poll(ADDR_COMMIT, 32'hffff_ffff, 32'h0, 64, "commit");
  endtask

  task automatic program_stripe(int stripe);
    write_settings(stripe_height[stripe], stripe_search[stripe], stripe_confidence[stripe], stripe_filter[stripe]);
    commit();
  endtask

  // a set that matches neither stripe of the case
  task automatic program_other(int stripe);
    write_settings(stripe_height[stripe][7:0] == 3 ? 32'h4 : 32'h3, stripe_search[stripe] ^ 32'h5a,
                   stripe_confidence[stripe] ^ 32'h0a05, stripe_filter[stripe] ^ 32'h12_3456);
    commit();
  endtask

  // streams
  task automatic wait_inputs(longint limit, string what);
    longint start;
    start = cycle;
    while (sources_busy()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: time-out, inputs at segment %0d beat %0d (mono) and segment %0d beat %0d (color) after %0d cycles",
                       what, segment_now[0], source_next[0], segment_now[1], source_next[1], limit));
        return;
      end
    end
  endtask

  task automatic wait_outputs(longint limit, string what);
    longint start;
    start = cycle;
    while (output_pending()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: time-out, %0d of %0d fused beats of stripe %s arrived (line %0d) in %0d cycles",
                       what, expected_beat, expected_beats(expected_stripe[expected_head % 64]),
                       stripe_label(expected_stripe[expected_head % 64]), expected_beat / 128, limit));
        return;
      end
    end
  endtask

  task automatic wait_segment(int s, int segment, int beats, longint limit, string what);
    longint start;
    start = cycle;
    while (segment_now[s] < segment || (segment_now[s] == segment && source_next[s] < beats)) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: time-out after %0d cycles at segment %0d beat %0d", what, limit, segment_now[s], source_next[s]));
        return;
      end
    end
  endtask

  task automatic finish_traffic(longint limit, string what);
    wait_inputs(limit, {what, ", input"});
    wait_outputs(limit, {what, ", output"});
  endtask

  // status
  task automatic expect_status(logic [31:0] bits, string what);
    apb_poll(ADDR_STATUS, STATUS_ERRORS, bits, COPY_LIMIT, what);
  endtask

  task automatic clear_status();
    apb_write(ADDR_STATUS, STATUS_ERRORS);
    apb_cycles(COPY_LIMIT);
    expect_status(32'h0, "STATUS error bits after writing 1 to clear them");
  endtask

  task automatic expect_stripes(int count, string what);
    apb_poll(ADDR_STRIPES, 32'hffff, count, COPY_LIMIT, what);
  endtask

  // start-up with both resets
  task automatic start_up();
    longint start;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_cycles(4);
    reset_checks = 1'b1;
    timing_checks = 1'b1;
    apb_cycles(RESET_CYCLES);
    apb_reset_release(2.2);
    @(negedge core_clk);
    core_release_edge = core_edges;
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

  function automatic bit settings_differ(int first, int second);
    return (stripe_search[first] & MASK_SEARCH) != (stripe_search[second] & MASK_SEARCH)
        && stripe_confidence[first] != stripe_confidence[second]
        && stripe_filter[first] != stripe_filter[second];
  endfunction

  task automatic require_banks_case();
    load_case("banks");
    if (stripe_count != 2 || stripe_beats[0] != 128 * 32 || !settings_differ(0, 1))
      fatal("case banks must hold a stripe of 32 lines and a second stripe with other settings");
  endtask

  // runs

  // mono offers a stripe start while color offers none; a core reset falls while mono waits
  task automatic test_pair_reset();
    require_banks_case();
    sink_mode = SINK_HIGH;
    program_stripe(0);
    queue_stripe(0, 0, 5);
    queue_stripe(0, 1, 6);
    core_cycles(300);
    if (source_taken[0] != 0)
      fail($sformatf("mono took %0d beats of a stripe while color offered no stripe start", source_taken[0]));

    core_reset_fall(0.3);
    core_cycles(RESET_CYCLES);
    core_reset_release(0.3);

    // the settings copy that the core asks for after its reset arrives within 64 apb_clk cycles
    apb_cycles(COPY_LIMIT);
    if (source_taken[0] != 0)
      fail($sformatf("mono took %0d beats after the core reset while color offered no stripe start", source_taken[0]));
    expect_stripe(0);
    expect_stripe(1);
    queue_stripe(1, 0, 5);
    queue_stripe(1, 1, 6);

    // the stripe with tag 6 takes the set committed while the stripe with tag 5 runs
    wait_segment(0, 0, 1024, 20000, "mono in the stripe with tag 5");
    program_stripe(1);
    finish_traffic(40000, "two stripes after the core reset");
    expect_stripes(2, "STRIPES after two stripes");
    expect_status(32'h0, "STATUS error bits after stripes paired across the core reset");
  endtask

  // the core reset leaves mono in the middle of a stripe and color at its start
  task automatic test_tag_reset();
    require_banks_case();
    sink_mode = SINK_HIGH;
    program_stripe(1);
    queue_stripe(0, 0, 63);
    core_cycles(300);
    note($sformatf("mono took %0d beats before the core reset, with no stripe start on color", source_taken[0]));

    core_reset_fall(0.3);
    core_edges_after_fall(5);
    source_pause[0] = 1'b1;
    core_cycles(RESET_CYCLES);
    core_reset_release(0.3);

    // mono resumes at beat 300 of stripe 63, color starts stripe 63 from its first beat
    source_next[0] = 300;
    queue_stripe(0, 1, 0);
    queue_stripe(0, 0, 1);
    @(negedge core_clk);
    source_pause[0] = 1'b0;
    core_cycles(20);
    queue_stripe(1, 0, 63);
    queue_stripe(1, 1, 0);
    queue_stripe(1, 0, 1);
    expect_stripe(1);
    expect_stripe(0);

    // the stripe with tag 1 takes the set committed while the stripe with tag 0 runs
    wait_segment(1, 1, 1024, 30000, "color in the stripe with tag 0");
    program_stripe(0);
    finish_traffic(60000, "stripes with tags 0 and 1 after the core reset");
    expect_stripes(2, "STRIPES after the stripes with tags 0 and 1");
    expect_status(STATUS_ERRORS, "STATUS after the stripe with tag 63 was dropped");
    clear_status();
  endtask

  // each input in turn offers stripes that the other lost, the second time across the tag wrap
  task automatic test_tag_mismatch();
    require_banks_case();
    sink_mode = SINK_HIGH;
    program_stripe(0);

    // color has three short stripes that mono lost
    queue_segment(1, 1, 0, 128, 59);
    queue_segment(1, 1, 0, 128, 60);
    queue_segment(1, 1, 0, 256, 61);
    queue_stripe(1, 0, 62);
    core_cycles(50);
    queue_stripe(0, 0, 62);
    expect_stripe(0);
    finish_traffic(30000, "stripe 62 after three color stripes without partner");
    expect_status(STATUS_COLOR_FRAMING | STATUS_TAG, "STATUS after color dropped three stripes");
    clear_status();

    // mono has the stripe with tag 63 that color lost, and color waits at tag 0
    program_stripe(1);
    queue_stripe(1, 1, 0);
    core_cycles(50);
    queue_segment(0, 0, 0, 384, 63);
    queue_stripe(0, 1, 0);
    expect_stripe(1);
    finish_traffic(40000, "stripe 0 after a mono stripe without partner");
    expect_status(STATUS_MONO_FRAMING | STATUS_TAG, "STATUS after mono dropped stripe 63");
    clear_status();
    expect_stripes(2, "STRIPES after two stripes");
  endtask

  // core reset pin moves off the clock edges while all three streams are busy
  task automatic test_core_edges();
    longint start;
    longint taken [2];
    require_banks_case();
    program_stripe(1);
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 30;
    gap_percent = 10;
    gap_longest = 3;
    queue_stripe(0, 1, 10);
    queue_stripe(1, 1, 10);
    expect_stripe(1);
    start = cycle;
    while (expected_beat < 256 && cycle - start < 30000)
      @(negedge core_clk);
    if (expected_beat < 256 || !sources_busy())
      fatal("stripe 10 must be leaving while its inputs still arrive");

    // the output beat waits on a stalled sink and both inputs offer beats at the fall
    gap_percent = 0;
    sink_mode = SINK_LOW;
    core_cycles(8);
    if (!fused_tvalid)
      fatal("no fused beat waits before the core reset");
    core_reset_fall(0.3);
    core_edges_after_fall(5);
    expected_head = expected_tail;
    expected_beat = 0;
    for (int s = 0; s < 2; s++) begin
      segment_count[s] = segment_now[s] + 1;
      segment_end[s][segment_now[s]] = source_next[s] + 1;
      taken[s] = source_taken[s];
    end
    sink_mode = SINK_HIGH;
    core_cycles(RESET_CYCLES);
    core_reset_release(0.3);
    start = cycle;
    while (sources_busy() && cycle - start <= RELEASE_LIMIT)
      @(negedge core_clk);
    if (sources_busy())
      fail($sformatf("the beats held across the core reset were not taken within %0d cycles", RELEASE_LIMIT));
    note($sformatf("mono took %0d and color %0d beats after the core reset", source_taken[0] - taken[0],
                   source_taken[1] - taken[1]));
    expect_status(STATUS_MONO_FRAMING | STATUS_COLOR_FRAMING, "STATUS after the beats held across the core reset");
    clear_status();

    // a second reset during the inputs of a stripe, at another phase
    program_stripe(0);
    sink_mode = SINK_RANDOM;
    gap_percent = 10;
    queue_stripe(0, 0, 11);
    queue_stripe(1, 0, 11);
    expect_stripe(0);
    wait_segment(0, segment_count[0] - 1, 1500, 10000, "stripe 11 input");
    core_reset_fall(0.55);
    core_edges_after_fall(5);
    expected_head = expected_tail;
    expected_beat = 0;
    for (int s = 0; s < 2; s++) begin
      segment_count[s] = segment_now[s] + 1;
      segment_end[s][segment_now[s]] = source_next[s] + 1;
    end
    core_cycles(RESET_CYCLES);
    core_reset_release(0.8);
    wait_inputs(1000, "beats held across the second core reset");
    expect_status(STATUS_MONO_FRAMING | STATUS_COLOR_FRAMING, "STATUS after the second core reset");
    clear_status();

    // the core works on after both resets
    queue_stripe(0, 0, 12);
    queue_stripe(1, 0, 12);
    expect_stripe(0);
    finish_traffic(30000, "stripe 12 after two core resets");
    expect_stripes(1, "STRIPES after the stripe that followed the core resets");
    expect_status(32'h0, "STATUS error bits after the clean stripe");
  endtask

  // APB reset pin moves off the clock edges while reads run back to back and a stripe is in progress
  task automatic apb_reset_during_reads(int lead, real fall_before, real release_before, logic [31:0] value);
    logic [31:0] data;
    logic error_flag;
    bit done;
    bit released;
    bit waited;
    longint completed;
    longint last_before;
    int reads;
    apb_write(ADDR_SEARCH, value);
    done = 1'b0;
    released = 1'b0;
    waited = 1'b0;
    last_before = 0;
    reads = 0;
    fork
      begin
        apb_cycles(lead);
        apb_reset_fall(fall_before);
        apb_cycles(RESET_CYCLES);
        apb_reset_release(release_before);
        released = 1'b1;
        apb_cycles(APB_RISE_LIMIT + 4);
        done = 1'b1;
      end
      begin
        while (!done) begin
          apb_access(1'b0, ADDR_SEARCH, 32'h0, data, error_flag, 1'b1);
          completed = apb_response_edge;
          reads = reads + 1;
          if (error_flag)
            fail("a SEARCH read around the APB reset answered with pslverr");
          if (released && completed > apb_release_edge) begin
            if (data != RESET_SEARCH)
              fail($sformatf("SEARCH read after the APB reset returned %08h, expected %08h", data, RESET_SEARCH));
            if (!waited) begin
              waited = 1'b1;
              note($sformatf("the read held across the APB reset completed on edge %0d after apb_rst_n rose",
                             completed - apb_release_edge));
              if (completed - apb_release_edge > APB_RISE_LIMIT + 1)
                fail($sformatf("apb_pready was still low on edge %0d after apb_rst_n rose", completed - apb_release_edge - 1));
            end
          end else begin
            if (data != (value & MASK_SEARCH))
              fail($sformatf("SEARCH read before the APB reset took effect returned %08h, expected %08h", data,
                             value & MASK_SEARCH));
            last_before = completed;
          end
        end
      end
    join
    last_before = last_before - apb_fall_edge;
    note($sformatf("%0d SEARCH reads around the APB reset that fell %0.2f ns before an edge, the last before it on edge %0d",
                   reads, fall_before, last_before));
    if (last_before != 5 - lead)
      fail($sformatf("the read due on edge %0d after apb_rst_n fell did not complete there", 5 - lead));
  endtask

  task automatic test_apb_edges();
    load_case("detail");
    if (stripe_count != 1 || (stripe_search[0] & MASK_SEARCH) == RESET_SEARCH)
      fatal("case detail must be one stripe whose SEARCH differs from its reset value");
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 10;
    gap_percent = 10;
    gap_longest = 3;
    program_stripe(0);
    queue_stripe(0, 0, 20);
    queue_stripe(1, 0, 20);
    expect_stripe(0);
    wait_segment(0, 0, 512, 5000, "stripe 20 input");

    // reads complete every third edge, and the last one before each reset is due on edge 3, 2 and 1 after the fall
    apb_reset_during_reads(2, 0.3, 0.3, 32'h0000_00a1);
    apb_reset_during_reads(3, 2.5, 1.1, 32'h0000_00b2);
    apb_reset_during_reads(4, 4.6, 3.9, 32'h0000_00c3);
    if (!output_pending())
      fail("the APB resets did not fall inside the stripe");

    // the core keeps its banks, so the stripe is bit-exact
    finish_traffic(30000, "stripe 20 across three APB resets");
    expect_stripes(1, "STRIPES after the stripe across the APB resets");
    expect_status(32'h0, "STATUS error bits after the APB resets");
  endtask

  // two commits while the last lines of a stripe drain behind a throttled sink
  task automatic test_drain_commits();
    longint start;
    int line_at_commit;
    require_banks_case();
    program_stripe(0);
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 50;
    queue_stripe(0, 0, 40);
    queue_stripe(1, 0, 40);
    expect_stripe(0);
    wait_inputs(20000, "stripe 40 input");
    start = cycle;
    while (expected_beat < 26 * 128 && output_pending() && cycle - start < 30000)
      @(negedge core_clk);
    if (!output_pending() || expected_beat < 26 * 128)
      fatal("stripe 40 must still be leaving from line 26");
    line_at_commit = expected_beat / 128;

    program_other(1);
    if (!output_pending())
      fail("the first commit ended after the last fused beat of stripe 40");
    program_stripe(1);
    if (!output_pending())
      fail("the second commit ended after the last fused beat of stripe 40");
    note($sformatf("commits from output line %0d to line %0d of stripe 40", line_at_commit, expected_beat / 128));
    wait_outputs(20000, "stripe 40 output");
    expect_stripes(1, "STRIPES after stripe 40");

    // the next stripe uses the second commit
    sink_mode = SINK_HIGH;
    queue_stripe(0, 1, 41);
    queue_stripe(1, 1, 41);
    expect_stripe(1);
    finish_traffic(30000, "stripe 41");
    expect_stripes(2, "STRIPES after stripe 41");
    expect_status(32'h0, "STATUS error bits after the drain commits");
  endtask

  // one input offers a one-line stripe that the other lost, and both are given DROP_CYCLES to settle
  task automatic expect_drops(logic [1:0] dropped, logic [1:0] held, string what);
    string input_name;
    core_cycles(DROP_CYCLES);
    for (int s = 0; s < 2; s++) begin
      if (s == 0)
        input_name = "mono";
      else
        input_name = "color";
      if (dropped[s] && (source_taken[s] != 128 || source_busy(s)))
        fail($sformatf("%s: %s took %0d of the 128 beats of its stripe without partner in %0d cycles", what, input_name,
                       source_taken[s], DROP_CYCLES));
      if (held[s] && (source_taken[s] != 0 || !source_valid[s] || !source_user[s]))
        fail($sformatf("%s: %s took %0d beats instead of holding its stripe start", what, input_name, source_taken[s]));
    end
  endtask

  function automatic logic [31:0] status_for(logic [1:0] dropped);
    return STATUS_TAG | (dropped[0] ? STATUS_MONO_FRAMING : 0) | (dropped[1] ? STATUS_COLOR_FRAMING : 0);
  endfunction

  // tags exactly 32 apart leave mono behind, and tags 31 apart the input whose tag trails
  task automatic test_tag_half();
    logic [31:0] data;
    require_banks_case();
    sink_mode = SINK_HIGH;
    program_stripe(0);

    // tags 20 on mono and 52 on color: mono counts as behind and drops, color is held
    queue_segment(0, 0, 0, 128, 20);
    queue_stripe(1, 0, 52);
    expect_drops(2'b01, 2'b10, "tags 20 and 52");
    apb_read(ADDR_STATUS, data);
    if (data[0])
      fail("STATUS bit 0 shows a stripe after mono dropped tag 20");
    expect_status(status_for(2'b01), "STATUS after mono dropped tag 20");
    clear_status();
    source_taken[0] = 0;
    queue_stripe(0, 0, 52);
    expect_stripe(0);
    finish_traffic(20000, "stripe 52 after mono dropped tag 20");

    // tags 30 on mono and 63 on color: color is behind by 31 and drops, mono is ahead by 33 and is held
    for (int s = 0; s < 2; s++)
      source_taken[s] = 0;
    queue_stripe(0, 0, 30);
    queue_segment(1, 0, 0, 128, 63);
    expect_drops(2'b10, 2'b01, "tags 30 and 63");
    expect_status(status_for(2'b10), "STATUS after color dropped tag 63");
    clear_status();
    source_taken[1] = 0;
    queue_stripe(1, 0, 30);
    expect_stripe(0);
    finish_traffic(20000, "stripe 30 after color dropped tag 63");

    // tags 8 on mono and 39 on color: mono is behind by 31 and drops, color is held
    for (int s = 0; s < 2; s++)
      source_taken[s] = 0;
    queue_segment(0, 0, 0, 128, 8);
    queue_stripe(1, 0, 39);
    expect_drops(2'b01, 2'b10, "tags 8 and 39");
    expect_status(status_for(2'b01), "STATUS after mono dropped tag 8");
    clear_status();
    source_taken[0] = 0;
    queue_stripe(0, 0, 39);
    expect_stripe(0);
    finish_traffic(20000, "stripe 39 after mono dropped tag 8");
    expect_stripes(3, "STRIPES after three paired stripes");
    expect_status(32'h0, "STATUS error bits after the paired stripes");
  endtask

  // a read posted while apb_rst_n is low waits for apb_pready and returns 0 for the core's counts
  task automatic held_read_across_apb_reset(logic [11:0] address, real fall_before, real release_before);
    logic [31:0] data;
    logic error_flag;
    longint posted;
    apb_reset_fall(fall_before);
    apb_cycles(6);
    fork
      begin
        apb_cycles(RESET_CYCLES - 6);
        apb_reset_release(release_before);
      end
      begin
        posted = apb_edges;
        apb_access(1'b0, address, 32'h0, data, error_flag, 1'b1);
      end
    join
    if (error_flag || data != 32'h0)
      fail($sformatf("read of %03h held across the APB reset returned %08h, pslverr %0b, expected 0", address, data,
                     error_flag));
    if (apb_response_edge - apb_release_edge > APB_RISE_LIMIT + 1)
      fail($sformatf("the read of %03h held across the APB reset completed on edge %0d after the release", address,
                     apb_response_edge - apb_release_edge));
    note($sformatf("the read of %03h posted %0d edges after apb_rst_n fell completed on edge %0d after it rose", address,
                   posted - apb_fall_edge, apb_response_edge - apb_release_edge));
  endtask

  // APB reset alone while a stripe runs: status and error bits from before it are gone, the core is not
  task automatic test_status_reset();
    logic [31:0] data;
    logic [31:0] latency;
    require_banks_case();
    sink_mode = SINK_HIGH;
    program_stripe(0);
    queue_stripe(0, 0, 4);
    queue_stripe(1, 0, 4);
    expect_stripe(0);
    finish_traffic(20000, "stripe 4");
    expect_stripes(1, "STRIPES after stripe 4");

    // one beat without tuser on each idle input
    queue_segment(0, 0, 5, 6, 0);
    queue_segment(1, 0, 7, 8, 0);
    wait_inputs(100, "beats without tuser on the idle inputs");
    expect_status(STATUS_MONO_FRAMING | STATUS_COLOR_FRAMING, "STATUS after a beat without tuser on each input");
    apb_read(ADDR_LATENCY, latency);
    if (latency[19:8] == 0)
      fail("LATENCY counted no propagation in stripe 4");

    program_stripe(1);
    queue_stripe(0, 1, 5);
    queue_stripe(1, 1, 5);
    expect_stripe(1);
    wait_segment(0, segment_count[0] - 1, 1024, 10000, "stripe 5 input");

    // reads posted while the port is in reset complete when apb_pready rises, against the reset values
    held_read_across_apb_reset(ADDR_STRIPES, 1.7, 3.3);
    apb_read(ADDR_LATENCY, data);
    if (data != 32'h0 && (data[3:0] < latency[3:0] || data[19:8] < latency[19:8]))
      fail($sformatf("LATENCY right after the APB reset reads %08h, expected 0 or the count from before it, %08h", data,
                     latency));
    apb_cycles(COPY_LIMIT);
    apb_read(ADDR_STATUS, data);
    if ((data & STATUS_ERRORS) != 32'h0)
      fail($sformatf("STATUS reads %08h after the first APB reset, expected no error bit", data));
    held_read_across_apb_reset(ADDR_LATENCY, 4.1, 0.6);
    apb_read(ADDR_STRIPES, data);
    if (data != 32'h0 && data != 32'h1)
      fail($sformatf("STRIPES right after the APB reset reads %08h, expected 0 or 1", data));
    apb_read(ADDR_STATUS, data);
    if ((data & ~STATUS_IN_STRIPE) != 32'h0)
      fail($sformatf("STATUS right after the APB reset reads %08h, expected no error and no commit", data));
    apb_read(ADDR_STRIPE_HEIGHT, data);
    if (data != RESET_STRIPE_HEIGHT)
      fail($sformatf("STRIPE_HEIGHT after the APB reset reads %08h, expected %08h", data, RESET_STRIPE_HEIGHT));

    // the core's counts come back with the next copy, and the old framing errors do not
    expect_stripes(1, "STRIPES after the APB reset");
    apb_read(ADDR_LATENCY, data);
    if (data[3:0] < latency[3:0] || data[19:8] < latency[19:8])
      fail($sformatf("LATENCY after the APB reset reads %08h, expected at least the count from before it, %08h", data,
                     latency));
    apb_poll(ADDR_STATUS, STATUS_IN_STRIPE, STATUS_IN_STRIPE, COPY_LIMIT, "STATUS bit 0 during stripe 5");
    if (!output_pending())
      fail("stripe 5 ended before STATUS bit 0 was read");
    apb_cycles(2 * COPY_LIMIT);
    apb_read(ADDR_STATUS, data);
    if ((data & STATUS_ERRORS) != 32'h0)
      fail($sformatf("STATUS reads %08h after the APB reset, expected no error bit", data));

    // the core kept its banks
    finish_traffic(30000, "stripe 5 across the APB reset");
    expect_stripes(2, "STRIPES after stripe 5");
    expect_status(32'h0, "STATUS error bits after stripe 5");
  endtask

  // the workload case's lines on top of a stripe of 8160, which the core reset then abandons
  task automatic test_tall_stripe();
    logic [31:0] data;
    longint start;
    watchdog_limit = 200000;
    load_case("workload");
    if (stripe_count != 1 || stripe_beats[0] != 128 * 128)
      fatal("case workload must be one stripe of 128 lines");
    sink_mode = SINK_HIGH;
    write_settings(TALLEST, stripe_search[0], stripe_confidence[0], stripe_filter[0]);
    apb_read(ADDR_STRIPE_HEIGHT, data);
    if (data != TALLEST)
      fail($sformatf("STRIPE_HEIGHT reads %08h after writing %08h", data, TALLEST));
    commit();
    queue_stripe(0, 0, 21);
    queue_stripe(1, 0, 21);
    expect_stripe(0);
    wait_inputs(40000, "128 lines of the tall stripe");

    // block rows up to 12 need no later line, and the confidences of row 13 wait for line 131
    start = cycle;
    while (expected_beat < TALL_LINES * 128 && cycle - start < 20000)
      @(negedge core_clk);
    core_cycles(4000);
    note($sformatf("%0d lines of the tall stripe left with 128 lines offered", expected_head * 128 + expected_beat / 128));
    if (expected_head != 0 || expected_beat != TALL_LINES * 128)
      fail($sformatf("%0d lines of the tall stripe left, expected its first %0d", expected_head * 128 + expected_beat / 128,
                     TALL_LINES));
    apb_poll(ADDR_STATUS, STATUS_IN_STRIPE, STATUS_IN_STRIPE, COPY_LIMIT, "STATUS bit 0 in the tall stripe");
    expect_stripes(0, "STRIPES in the tall stripe");

    core_reset_fall(0.3);
    core_edges_after_fall(5);
    expected_head = expected_tail;
    expected_beat = 0;
    core_cycles(RESET_CYCLES);
    core_reset_release(0.3);
    apb_poll(ADDR_STATUS, STATUS_IN_STRIPE, 32'h0, COPY_LIMIT, "STATUS bit 0 after the core reset");
    apb_cycles(COPY_LIMIT);

    // a whole stripe of 512 lines after the abandoned one
    load_case("tall");
    if (stripe_count != 1 || stripe_beats[0] != 128 * 512)
      fatal("case tall must be one stripe of 512 lines");
    program_stripe(0);
    queue_stripe(0, 0, 51);
    queue_stripe(1, 0, 51);
    expect_stripe(0);
    finish_traffic(100000, "stripe of 512 lines after the abandoned one");
    expect_stripes(1, "STRIPES after the stripe of 512 lines");
    expect_status(32'h0, "STATUS error bits after the stripe of 512 lines");
  endtask

  // while the core is in reset a commit stays in flight, so a second COMMIT write meets it
  task automatic test_commit_held();
    logic [31:0] data;
    logic [31:0] other [4];
    require_banks_case();
    sink_mode = SINK_HIGH;
    other[0] = stripe_height[0][7:0] == 3 ? 32'h4 : 32'h3;
    other[1] = stripe_search[0] ^ 32'h5a;
    other[2] = stripe_confidence[0] ^ 32'h0a05;
    other[3] = stripe_filter[0] ^ 32'h12_3456;
    core_reset_fall(0.4);
    core_cycles(RESET_CYCLES);

    write_settings(stripe_height[0], stripe_search[0], stripe_confidence[0], stripe_filter[0]);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_COMMIT, data);
    if (data != 32'h1)
      fail($sformatf("COMMIT reads %08h while the core is in reset, expected 1", data));
    write_settings(other[0], other[1], other[2], other[3]);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_STATUS, data);
    if ((data & STATUS_COMMIT) == 32'h0)
      fail($sformatf("STATUS reads %08h after the second COMMIT write, expected bit 1", data));
    apb_read(ADDR_COMMIT, data);
    if (data != 32'h1)
      fail($sformatf("COMMIT reads %08h after the second COMMIT write, expected 1", data));

    // the first commit lands after the core's own settings request, and the second was ignored
    core_reset_release(0.4);
    apb_poll(ADDR_COMMIT, 32'hffff_ffff, 32'h0, 64 + COPY_LIMIT, "COMMIT after the core reset");
    apb_cycles(COPY_LIMIT);
    queue_stripe(0, 0, 9);
    queue_stripe(1, 0, 9);
    expect_stripe(0);
    finish_traffic(20000, "stripe 9 after two COMMIT writes in the core reset");
    expect_stripes(1, "STRIPES after stripe 9");
    apb_read(ADDR_STRIPE_HEIGHT, data);
    if (data != (other[0] & 32'hff))
      fail($sformatf("STRIPE_HEIGHT reads %08h, expected the last value written, %08h", data, other[0]));
    expect_status(32'h0, "STATUS error bits after stripe 9");
  endtask

  // output line rate of a still scene at full input rate with the output always ready
  task automatic test_filter_rate();
    int lines;
    int first;
    int last;
    longint done;
    real per_line;
    real best;
    int best_line;
    load_case("aligned");
    lines = stripe_beats[0] / 128;
    if (stripe_count != 1 || lines < 128 || lines > MAX_LINES)
      fatal("case aligned must be one stripe of 128 to 256 lines");
    sink_mode = SINK_HIGH;
    program_stripe(0);
    queue_stripe(0, 0, 30);
    queue_stripe(1, 0, 30);
    expect_stripe(0);
    finish_traffic(8 * stripe_beats[0], "aligned stripe");

    // the window ends with the last line that started while the inputs still arrived
    done = source_done_cycle[0] > source_done_cycle[1] ? source_done_cycle[0] : source_done_cycle[1];
    first = 32;
    last = first;
    for (int line = first; line < lines; line++)
      if (line_cycle[line] <= done)
        last = line;
    note($sformatf("output lines %0d to %0d started while the inputs arrived; inputs held mono %0d color %0d cycles",
                   first, last, source_held[0], source_held[1]));

    // fastest 16 lines anywhere in the stripe, for comparison
    best = 1.0e9;
    for (int line = 16; line < lines; line++)
      if (real'(line_cycle[line] - line_cycle[line - 16]) / 16.0 < best) begin
        best = real'(line_cycle[line] - line_cycle[line - 16]) / 16.0;
        best_line = line - 16;
      end
    $display("FIGURE filter_best_line_cycles %0.2f", best);
    note($sformatf("fastest 16 lines from output line %0d: %0.2f cycles per line", best_line, best));

    if (last - first < 32) begin
      fail($sformatf("only lines %0d to %0d left while the inputs arrived, too few to measure", first, last));
    end else begin
      per_line = real'(line_cycle[last] - line_cycle[first]) / real'(last - first);
      $display("FIGURE filter_line_cycles %0.2f", per_line);
      if (per_line > LINE_CYCLES_LIMIT)
        fail($sformatf("fused lines take %0.2f cycles each, more than %0.0f", per_line, LINE_CYCLES_LIMIT));
    end
    expect_status(32'h0, "STATUS error bits after the aligned stripe");
  endtask

  // tags exactly 32 apart: mono drops 32 whole stripes while color holds its first beat
  task automatic test_tag_catch_up();
    localparam int FIRST_TAG = 40;
    localparam int APART = 32;
    longint start;
    load_case("still");
    if (stripe_count != 1 || stripe_beats[0] != 128 * 32 || stripe_search[0] != RESET_SEARCH
        || stripe_confidence[0] != RESET_CONFIDENCE || stripe_filter[0] != RESET_FILTER)
      fatal("case still must be one stripe of 32 lines with the other settings at their reset values");
    watchdog_limit = 480000;
    sink_mode = SINK_HIGH;
    program_stripe(0);
    for (int k = 0; k < APART + 2; k++) begin
      queue_stripe(0, 0, FIRST_TAG + k);
      queue_stripe(1, 0, FIRST_TAG + APART + k);
    end

    // color is ahead by 32 down to 1 and is held
    start = cycle;
    while (source_taken[1] == 0 && cycle - start < 450000)
      @(negedge core_clk);
    if (source_taken[1] == 0)
      fatal($sformatf("color took no beat in %0d cycles, mono at its stripe with tag %0d", cycle - start,
                      (FIRST_TAG + segment_now[0]) % 64));
    if (source_start_segment[0] != APART || source_start_cycle[0] != source_start_cycle[1]) begin
      fatal($sformatf("color took its first beat (tag %0d) in cycle %0d while mono offered its stripe with tag %0d; mono took the first beat of tag %0d in cycle %0d",
                      (FIRST_TAG + APART) % 64, source_start_cycle[1], (FIRST_TAG + segment_now[0]) % 64,
                      (FIRST_TAG + source_start_segment[0]) % 64, source_start_cycle[0]));
      return;
    end
    note($sformatf("mono dropped %0d stripes in %0d cycles and paired at tag %0d", APART, cycle - start,
                   (FIRST_TAG + APART) % 64));

    // the two stripes that both inputs have, and none of the later color stripes
    segment_count[1] = 2;
    expect_stripe(0);
    expect_stripe(0);
    finish_traffic(30000, "stripes paired after mono dropped 32");
    expect_stripes(2, "STRIPES after the two paired stripes");
    expect_status(STATUS_MONO_FRAMING | STATUS_TAG, "STATUS after mono dropped 32 stripes");
  endtask

  // one stripe of STRIPE_HEIGHT 255, whose last rows read the clamped rows below it
  task automatic test_tallest_end();
    logic [31:0] scene [0:3];
    string folder;
    folder = "tests/cases/tallest";
    for (int i = 0; i < 4; i++)
      scene[i] = EMPTY;
    tallest_sums[TALLEST_LINES - 1] = EMPTY;
    tallest_tail[128 * TALLEST_TAIL - 1] = EMPTY;
    $readmemh({folder, "/scene.hex"}, scene);
    $readmemh({folder, "/line_sums.hex"}, tallest_sums);
    $readmemh({folder, "/fused_tail.hex"}, tallest_tail);
    if (scene[2] == EMPTY || tallest_sums[TALLEST_LINES - 1] == EMPTY || tallest_tail[128 * TALLEST_TAIL - 1] == EMPTY)
      fatal({"case tallest: scene.hex, line_sums.hex or fused_tail.hex is missing or short in ", folder});
    scene_seed = scene[0];
    scene_shift_x = scene[1];
    scene_shift_y = scene[2];
    case_name = "tallest";

    watchdog_limit = 1400000;
    sink_mode = SINK_HIGH;
    write_settings(TALLEST, RESET_SEARCH, RESET_CONFIDENCE, RESET_FILTER);
    commit();
    queue_scene(0, SCENE_TEXTURE, TALLEST_LINES, 13);
    queue_scene(1, SCENE_TEXTURE, TALLEST_LINES, 13);
    expect_stripe(OUTPUT_TALLEST);
    finish_traffic(1300000, "stripe of 8160 lines");
    note($sformatf("the stripe of 8160 lines took %0d cycles from its first input beat to its last fused beat",
                   output_done_cycle - source_start_cycle[0]));
    expect_stripes(1, "STRIPES after the stripe of 8160 lines");
    expect_status(32'h0, "STATUS error bits after the stripe of 8160 lines");
  endtask

  // core resets while a stripe drains and the next stripe's first beats wait on both inputs
  task automatic test_core_reset_drain();
    int lengths [5] = '{8, 11, 14, 17, 20};
    real falls [5] = '{0.85, 0.3, 0.55, 0.1, 0.7};
    real releases [5] = '{0.25, 0.3, 0.8, 0.6, 0.45};
    longint start;
    require_banks_case();
    sink_mode = SINK_HIGH;
    program_stripe(0);
    for (int k = 0; k < 10; k++) begin
      queue_stripe(0, 0, 24 + k);
      queue_stripe(1, 0, 24 + k);
    end

    for (int k = 0; k < 5; k++) begin
      expect_stripe(0);
      start = cycle;
      while ((segment_now[0] <= 2 * k || segment_now[1] <= 2 * k || expected_beat < 128 * (4 + 5 * k))
             && output_pending() && cycle - start < 20000)
        @(negedge core_clk);
      if (!output_pending() || !source_valid[0] || !source_user[0] || !source_valid[1] || !source_user[1])
        fatal($sformatf("stripe %0d must be leaving with both inputs complete and the next first beats on offer", 24 + 2 * k));
      note($sformatf("core reset of %0d cycles at output line %0d of stripe %0d", lengths[k], expected_beat / 128, 24 + 2 * k));

      // the draining stripe is abandoned
      core_reset_fall(falls[k]);
      core_edges_after_fall(5);
      expected_head = expected_tail;
      expected_beat = 0;
      core_cycles(lengths[k] - 6);
      core_reset_release(releases[k]);

      // the held stripe pairs at once and keeps the committed 32-line set
      expect_stripe(0);
      wait_outputs(20000, $sformatf("stripe %0d after the core reset", 25 + 2 * k));
    end
    wait_inputs(1000, "inputs after the last stripe");
    expect_stripes(1, "STRIPES after the stripe that followed the last core reset");
    expect_status(32'h0, "STATUS error bits after the core resets");
  endtask

  // both reset pins low together, offset by a number of core cycles; a core reset alone lasts 20 core cycles and an APB reset 8 apb_clk cycles
  task automatic both_resets(bit core_first, int offset);
    if (core_first) begin
      core_reset_fall(0.35);
      fork
        begin
          core_cycles(19);
          core_reset_release(0.35);
        end
        begin
          #(offset * core_period);
          apb_fall_edge = apb_edges;
          apb_rst_n = 1'b0;
          apb_falls = apb_falls + 1;
          apb_cycles(8);
          apb_reset_release(2.0);
        end
      join
    end else begin
      apb_reset_fall(1.1);
      fork
        begin
          apb_cycles(8);
          apb_reset_release(2.0);
        end
        begin
          core_cycles(offset);
          core_reset_fall(0.35);
          core_cycles(19);
          core_reset_release(0.35);
        end
      join
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value)
      fail($sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  // a committed set is cleared by both resets together, in either order of the pins
  task automatic test_both_resets();
    int offsets [8] = '{0, 4, 8, 12, 16, 1, 15, 30};
    int lines;
    longint start;
    require_banks_case();
    if (stripe_beats[1] != 128 * 64 || stripe_height[1] == RESET_STRIPE_HEIGHT || (stripe_search[1] & MASK_SEARCH) == RESET_SEARCH
        || stripe_confidence[1] == RESET_CONFIDENCE || stripe_filter[1] == RESET_FILTER)
      fatal("case banks must hold a second stripe of 64 lines whose settings all differ from the reset values");
    for (int i = 0; i < 128 * MAX_LINES; i++)
      reset_fused[i] = EMPTY;
    $readmemh("tests/cases/banks_reset/fused.hex", reset_fused);
    reset_lines = 0;
    while (reset_lines < MAX_LINES && reset_fused[128 * reset_lines + 127] != EMPTY)
      reset_lines = reset_lines + 1;
    if (reset_lines < 8)
      fatal($sformatf("case banks_reset must hold at least 8 fused lines, found %0d", reset_lines));
    sink_mode = SINK_HIGH;

    for (int k = 0; k < 8; k++) begin
      program_stripe(1);
      if (k < 5)
        note($sformatf("both resets, core pin first, APB pin %0d core cycles later", offsets[k]));
      else
        note($sformatf("both resets, APB pin first, core pin about %0d core cycles later", offsets[k] + 1));
      both_resets(k < 5, offsets[k]);
      apb_cycles(COPY_LIMIT);
      expect_register(ADDR_STRIPE_HEIGHT, RESET_STRIPE_HEIGHT, "STRIPE_HEIGHT after both resets");
      expect_register(ADDR_SEARCH, RESET_SEARCH, "SEARCH after both resets");
      expect_register(ADDR_CONFIDENCE, RESET_CONFIDENCE, "CONFIDENCE after both resets");
      expect_register(ADDR_FILTER, RESET_FILTER, "FILTER after both resets");
      expect_register(ADDR_COMMIT, 32'h0, "COMMIT after both resets");
      expect_register(ADDR_STATUS, 32'h0, "STATUS after both resets");

      // without a commit the stripe is 256 lines, so its first lines leave and a core reset ends it
      queue_stripe(0, 1, 16 + k);
      queue_stripe(1, 1, 16 + k);
      expect_stripe(OUTPUT_RESET_VALUES);
      wait_inputs(20000, "64 lines of a stripe after both resets");
      start = cycle;
      while (expected_beat < 128 * reset_lines && cycle - start < 10000)
        @(negedge core_clk);
      lines = expected_beat / 128;
      if (lines < reset_lines)
        fail($sformatf("%0d fused lines left after both resets, expected at least %0d", lines, reset_lines));
      core_reset_fall(0.5);
      core_edges_after_fall(5);
      expected_head = expected_tail;
      expected_beat = 0;
      core_cycles(RESET_CYCLES);
      core_reset_release(0.5);
      apb_cycles(COPY_LIMIT);
    end
    expect_status(32'h0, "STATUS error bits after the resets");
  endtask

  // block rate of three contents on stripes of 512 lines
  task automatic test_content_rate();
    string names [3] = '{"textured", "flat", "noise"};
    int scenes [3] = '{SCENE_TEXTURE, SCENE_FLAT, SCENE_NOISE};
    localparam int FIRST_LINE = 64;
    localparam int LAST_LINE = 496;
    real steady;
    real whole;
    string slow;
    slow = "";
    watchdog_limit = 300000;
    sink_mode = SINK_HIGH;
    write_settings(32'h10, RESET_SEARCH, RESET_CONFIDENCE, RESET_FILTER);
    commit();
    unchecked_lines = 512;
    scene_seed = 5;
    void'($value$plusargs("scene_seed=%d", scene_seed));
    scene_shift_x = 20;
    scene_shift_y = 0;
    case_name = "content_rate";
    for (int k = 0; k < 3; k++) begin
      queue_scene(0, scenes[k], unchecked_lines, 44 + k);
      queue_scene(1, scenes[k], unchecked_lines, 44 + k);
      expect_stripe(OUTPUT_UNCHECKED);
      finish_traffic(100000, {names[k], " stripe of 512 lines"});

      // 32 blocks per 8 lines
      steady = real'(input_line_cycle[LAST_LINE] - input_line_cycle[FIRST_LINE]) / real'(4 * (LAST_LINE - FIRST_LINE));
      whole = real'(output_done_cycle - input_line_cycle[0]) / real'(4 * unchecked_lines);
      $display("FIGURE %s_block_cycles %0.2f", names[k], steady);
      $display("FIGURE %s_stripe_block_cycles %0.2f", names[k], whole);
      if (steady > BLOCK_CYCLES_LIMIT || whole > BLOCK_CYCLES_LIMIT)
        slow = $sformatf("%s %s %0.2f (steady) %0.2f (stripe)", slow, names[k], steady, whole);
    end
    if (slow != "")
      fail($sformatf("cycles per block above %0.0f:%s", BLOCK_CYCLES_LIMIT, slow));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    start_up();

    if (test_name == "pair_reset")
      test_pair_reset();
    else if (test_name == "tag_reset")
      test_tag_reset();
    else if (test_name == "tag_mismatch")
      test_tag_mismatch();
    else if (test_name == "core_edges")
      test_core_edges();
    else if (test_name == "apb_edges")
      test_apb_edges();
    else if (test_name == "drain_commits")
      test_drain_commits();
    else if (test_name == "filter_rate")
      test_filter_rate();
    else if (test_name == "tag_half")
      test_tag_half();
    else if (test_name == "status_reset")
      test_status_reset();
    else if (test_name == "tall_stripe")
      test_tall_stripe();
    else if (test_name == "commit_held")
      test_commit_held();
    else if (test_name == "tag_catch_up")
      test_tag_catch_up();
    else if (test_name == "tallest_end")
      test_tallest_end();
    else if (test_name == "core_reset_drain")
      test_core_reset_drain();
    else if (test_name == "both_resets")
      test_both_resets();
    else if (test_name == "content_rate")
      test_content_rate();
    else
      fail($sformatf("unknown test '%s'", test_name));

    core_cycles(200);
    if (output_pending() || sources_busy())
      fail("the run ended with traffic outstanding");
    finish_run();
  end

endmodule
