`timescale 1ns / 1ps

module apb_regs_tb;

    localparam [11:0] CAPABILITY = 12'h000;
    localparam [11:0] COMMIT = 12'h004;
    localparam [11:0] STATUS = 12'h008;
    localparam [11:0] STRIPE_HEIGHT = 12'h00c;
    localparam [11:0] SEARCH = 12'h010;
    localparam [11:0] CONFIDENCE = 12'h014;
    localparam [11:0] FILTER = 12'h018;
    localparam [11:0] LATENCY = 12'h01c;
    localparam [11:0] STRIPES = 12'h020;

    reg core_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg apb_rst_n = 1'b0;

    // the two clocks drift against each other
    always #0.5 core_clk = !core_clk;
    always #2.5035 apb_clk = !apb_clk;

    // reset synchronizers and trees as in the top level
    wire core_alive;
    wire apb_alive;
    reg  core_stage;
    reg  core_rst;
    reg  apb_stage;
    reg  apb_rst;

    reset_sync u_core_sync (.clk(core_clk), .rst_pin_n(core_rst_n), .scan_mode(1'b0), .rst_sync_n(core_alive));
    reset_sync u_apb_sync (.clk(apb_clk), .rst_pin_n(apb_rst_n), .scan_mode(1'b0), .rst_sync_n(apb_alive));

    // the APB pin as the core sees it
    wire apb_pin_alive;

    reset_sync u_apb_pin_sync (.clk(core_clk), .rst_pin_n(apb_rst_n), .scan_mode(1'b0), .rst_sync_n(apb_pin_alive));

    always @(posedge core_clk) begin
        core_stage <= !core_alive;
        core_rst <= core_stage;
    end

    always @(posedge apb_clk) begin
        apb_stage <= !apb_alive;
        apb_rst <= apb_stage;
    end

    // the port gate of the top level
    reg  apb_port_open;

    always @(posedge apb_clk)
        apb_port_open <= apb_alive && !apb_stage;

    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        regs_pready;
    wire        pslverr;
    wire        pready = regs_pready && apb_port_open;
    wire        regs_penable = penable && apb_port_open;

    wire [7:0]  cfg_height32;
    wire [7:0]  cfg_bias;
    wire [3:0]  cfg_conf_shift;
    wire [7:0]  cfg_conf_penalty;
    wire [23:0] cfg_eps;

    reg         start_pulse = 1'b0;
    reg         start_on_capture = 1'b0;
    wire        stripe_start = start_pulse || (start_on_capture && dut.settings_capture);
    reg         stripe_busy = 1'b0;
    reg         stripe_done = 1'b0;
    reg         mono_frame_error = 1'b0;
    reg         color_frame_error = 1'b0;
    reg         tag_error = 1'b0;
    reg         prop_valid = 1'b0;
    reg  [3:0]  prop_cycles = 4'd0;

    apb_regs dut (
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .apb_clk           (apb_clk),
        .apb_rst           (apb_rst),
        .apb_pin_seen      (!apb_pin_alive),
        .psel              (psel),
        .penable           (regs_penable),
        .pwrite            (pwrite),
        .paddr             (paddr),
        .pwdata            (pwdata),
        .prdata            (prdata),
        .pready            (regs_pready),
        .pslverr           (pslverr),
        .cfg_height32      (cfg_height32),
        .cfg_bias          (cfg_bias),
        .cfg_conf_shift    (cfg_conf_shift),
        .cfg_conf_penalty  (cfg_conf_penalty),
        .cfg_eps           (cfg_eps),
        .stripe_start      (stripe_start),
        .stripe_busy       (stripe_busy),
        .stripe_done       (stripe_done),
        .mono_frame_error  (mono_frame_error),
        .color_frame_error (color_frame_error),
        .tag_error         (tag_error),
        .prop_valid        (prop_valid),
        .prop_cycles       (prop_cycles)
    );

    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR at %0.3f ns: %s", $realtime, what);
        end
    endtask

    task automatic check_value(input [31:0] seen, input [31:0] expected, input string what);
        check(seen === expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, expected));
    endtask

    // apb master: drives just after an edge, samples in mid-cycle
    reg        last_error;
    reg [31:0] last_data;

    task automatic apb_access(input bit write, input [11:0] address, input [31:0] data);
        @(posedge apb_clk);
        #0.2;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge apb_clk);
        #0.2;
        penable = 1'b1;
        forever begin
            @(negedge apb_clk);
            if (pready)
                break;
        end
        last_error = pslverr;
        last_data = prdata;
        @(posedge apb_clk);
        #0.2;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic write_reg(input [11:0] address, input [31:0] data);
        apb_access(1'b1, address, data);
        check(!last_error, $sformatf("write 0x%03x completes without error", address));
    endtask

    task automatic read_reg(input [11:0] address, output [31:0] data);
        apb_access(1'b0, address, 32'd0);
        check(!last_error, $sformatf("read 0x%03x completes without error", address));
        data = last_data;
    endtask

    task automatic expect_reg(input [11:0] address, input [31:0] expected, input string what);
        reg [31:0] data;
        read_reg(address, data);
        check_value(data, expected, what);
    endtask

    task automatic apb_cycles(input integer count);
        repeat (count) @(posedge apb_clk);
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_commit_done;
        reg [31:0] data;
        integer tries;
        tries = 0;
        data = 32'd1;
        while (data[0] && tries < 100) begin
            read_reg(COMMIT, data);
            tries = tries + 1;
        end
        check(!data[0], "COMMIT returns to 0");
    endtask

    // one stripe start, with the bank switch checked at its edge
    task automatic pulse_start(input [51:0] expected);
        @(posedge core_clk);
        #0.1;
        start_pulse = 1'b1;
        @(posedge core_clk);
        #0.1;
        start_pulse = 1'b0;
        check({cfg_eps, cfg_conf_penalty, cfg_conf_shift, cfg_bias, cfg_height32} === expected,
              $sformatf("settings after stripe start: 0x%013x, expected 0x%013x",
                        {cfg_eps, cfg_conf_penalty, cfg_conf_shift, cfg_bias, cfg_height32}, expected));
    endtask

    function automatic [51:0] settings(input [7:0] height, input [7:0] bias, input [3:0] shift, input [7:0] penalty, input [23:0] eps);
        settings = {eps, penalty, shift, bias, height};
    endfunction

    wire [51:0] cfg_now = {cfg_eps, cfg_conf_penalty, cfg_conf_shift, cfg_bias, cfg_height32};
    localparam [51:0] RESET_SETTINGS = {24'h001900, 8'h10, 4'h4, 8'h10, 8'h08};

    // white-box monitor of the sticky error bits, including a clear that
    // meets a new status copy
    reg     model_mono_error = 1'b0;
    integer coincidences = 0;

    always @(posedge apb_clk) begin
        if (apb_rst) begin
            model_mono_error <= 1'b0;
        end else begin
            if (dut.write_select[2] && pwdata[8] && dut.status_fresh)
                coincidences <= coincidences + 1;
            model_mono_error <= (model_mono_error && !(dut.write_select[2] && pwdata[8])) || (dut.status_fresh && dut.status_copy[1]);
        end
    end

    always @(negedge apb_clk) begin
        if (!apb_rst && apb_rst_n)
            check(dut.mono_error === model_mono_error, "mono error bit follows the clear and set rule");
    end

    // copies of the settings that reach the core
    reg watch_bias = 1'b0;
    reg bias_seen = 1'b0;

    always @(posedge core_clk) begin
        if (watch_bias && dut.settings_capture && dut.outgoing[15:8] == 8'd45)
            bias_seen <= 1'b1;
    end

    // Crossing monitor. Each word that a target captures must be the one that
    // its source held when the request rose.
    reg [51:0] settings_sent;
    reg [35:0] status_sent;
    reg        settings_request_before = 1'b0;
    reg        status_request_before = 1'b0;
    integer    settings_captures = 0;
    integer    status_captures = 0;
    reg        status_reset_over = 1'b1;
    reg        status_request_clean = 1'b0;
    reg        status_renewed = 1'b0;

    // the sources are sampled just after their edge, because the target can capture within two of its own cycles
    always @(posedge apb_clk) begin
        #0.05;
        if (dut.u_settings_crossing.request && !settings_request_before)
            settings_sent = dut.outgoing;
        settings_request_before = dut.u_settings_crossing.request;
    end

    always @(posedge core_clk) begin
        if (dut.u_settings_crossing.target_capture) begin
            settings_captures = settings_captures + 1;
            check(dut.outgoing === settings_sent,
                  $sformatf("settings word captured as 0x%013x, sent as 0x%013x", dut.outgoing, settings_sent));
        end
    end

    always @(posedge core_clk) begin
        #0.05;
        if (dut.u_status_crossing.request && !status_request_before) begin
            status_sent = dut.status_word;
            status_request_clean = status_reset_over;
        end
        status_request_before = dut.u_status_crossing.request;
    end

    always @(posedge apb_clk) begin
        if (dut.u_status_crossing.target_capture) begin
            status_captures = status_captures + 1;
            status_renewed = status_renewed || status_request_clean;
            check(dut.status_word === status_sent,
                  $sformatf("status word captured as 0x%09x, sent as 0x%09x", dut.status_word, status_sent));
        end
    end

    integer apb_edges = 0;

    always @(posedge apb_clk)
        apb_edges <= apb_edges + 1;

    // apb_pready is low from the fifth edge after the pin falls
    integer apb_low_edges = 0;

    always @(posedge apb_clk) begin
        if (apb_rst_n) begin
            apb_low_edges <= 0;
        end else begin
            if (apb_low_edges >= 4)
                check(!pready, $sformatf("apb_pready low while apb_rst_n is low (alive %b, open %b)", apb_alive, apb_port_open));
            apb_low_edges <= apb_low_edges + 1;
        end
    end

    // A read that returns 1 more than 64 apb_clk cycles after the given edge
    // fails.
    task automatic commit_done_after(input integer from_edge, input string what);
        reg [31:0] value;
        value = 32'd1;
        while (value[0] && apb_edges - from_edge <= 100) begin
            read_reg(COMMIT, value);
            if (value[0] && apb_edges - from_edge > 64)
                check(1'b0, $sformatf("%s: COMMIT reads 1 %0d apb_clk cycles on", what, apb_edges - from_edge));
        end
        check(!value[0], $sformatf("%s: COMMIT returns to 0", what));
    endtask

    // While the core is in reset and until the first status copy requested
    // after it has arrived, STATUS bit 0, LATENCY and STRIPES read the last
    // copy from before the reset, and from then on the new values.
    reg        status_reading = 1'b0;
    reg [31:0] status_before [0:2];
    reg [31:0] status_after [0:2];

    task automatic read_status_through_reset;
        reg [11:0] address [0:2];
        reg [31:0] value;
        reg        renewed [0:2];
        integer    k;
        address[0] = STATUS;
        address[1] = LATENCY;
        address[2] = STRIPES;
        for (k = 0; k < 3; k = k + 1)
            renewed[k] = 1'b0;
        k = 0;
        while (status_reading) begin
            apb_access(1'b0, address[k], 32'd0);
            value = (k == 0) ? last_data & 32'd1 : last_data;
            if (value === status_before[k] && !renewed[k]) begin
            end else if (value === status_after[k] && status_renewed) begin
                renewed[k] = 1'b1;
            end else begin
                check(1'b0, $sformatf("register 0x%03x reads 0x%08x %s the first copy after the core reset, expected 0x%08x",
                                      address[k], value, status_renewed ? "after" : "before",
                                      status_renewed ? status_after[k] : status_before[k]));
            end
            k = (k + 1) % 3;
        end
    endtask

    // a status that a core reset changes, then the reset at a given phase of a status handshake
    task automatic status_through_core_reset(input integer delay, input integer length, input real offset);
        reg [31:0] value;
        integer    k;
        stripe_busy = 1'b1;
        for (k = 0; k <= delay % 3; k = k + 1) begin
            @(posedge core_clk);
            #0.1;
            stripe_done = 1'b1;
            prop_valid = 1'b1;
            prop_cycles = 4'd3 + k[3:0];
            @(posedge core_clk);
            #0.1;
            stripe_done = 1'b0;
            prop_valid = 1'b0;
        end
        apb_cycles(30);
        read_reg(STATUS, value);
        status_before[0] = value & 32'd1;
        read_reg(LATENCY, status_before[1]);
        read_reg(STRIPES, status_before[2]);
        check(status_before[0] == 32'd1 && status_before[2] != 32'd0, "status before the core reset shows a stripe and a count");
        status_after[0] = 32'd0;
        status_after[1] = 32'd0;
        status_after[2] = 32'd0;

        @(posedge core_clk);
        while (dut.u_status_crossing.request)
            @(posedge core_clk);
        while (!dut.u_status_crossing.request)
            @(posedge core_clk);
        repeat (delay) @(posedge core_clk);
        #(offset);
        status_reset_over = 1'b0;
        status_request_clean = 1'b0;
        status_renewed = 1'b0;
        status_reading = 1'b1;
        fork
            read_status_through_reset;
            begin
                core_rst_n = 1'b0;
                @(posedge core_rst);
                stripe_busy = 1'b0;
                repeat (length - 3) @(posedge core_clk);
                #(0.9 - offset);
                core_rst_n = 1'b1;
                @(negedge core_rst);
                status_reset_over = 1'b1;
                apb_cycles(80);
                status_reading = 1'b0;
            end
        join
        check(status_renewed, "a status copy arrives after the core reset");
    endtask

    reg [31:0] data;
    reg [51:0] first;
    reg [51:0] second;
    integer    i;

    initial begin
        // both resets, minimum length
        repeat (8) @(posedge apb_clk);
        check(!pready, "apb_pready low in reset");
        apb_rst_n = 1'b1;
        @(posedge core_clk);
        core_rst_n = 1'b1;
        @(posedge apb_clk);
        while (!pready)
            @(posedge apb_clk);

        // reset values, read in the first cycle with apb_pready high
        expect_reg(CAPABILITY, 32'h0030000f, "CAPABILITY");
        expect_reg(COMMIT, 32'd0, "COMMIT after reset");
        expect_reg(STATUS, 32'd0, "STATUS after reset");
        expect_reg(STRIPE_HEIGHT, 32'd8, "STRIPE_HEIGHT reset");
        expect_reg(SEARCH, 32'd16, "SEARCH reset");
        expect_reg(CONFIDENCE, 32'h00001004, "CONFIDENCE reset");
        expect_reg(FILTER, 32'h00001900, "FILTER reset");
        expect_reg(LATENCY, 32'd0, "LATENCY reset");
        expect_reg(STRIPES, 32'd0, "STRIPES reset");
        check(cfg_now === RESET_SETTINGS, "core settings are the reset values");

        // no copy is sent while nothing was committed
        apb_cycles(40);
        expect_reg(COMMIT, 32'd0, "COMMIT stays 0 with nothing committed");
        check(!dut.bank_ready, "no bank ready after both resets");

        // decoding and errors
        apb_access(1'b0, 12'h024, 32'd0);
        check(last_error && last_data == 32'd0, "read of 0x024 fails with data 0");
        apb_access(1'b1, 12'h024, 32'hffffffff);
        check(last_error, "write of 0x024 fails");
        apb_access(1'b0, 12'h10c, 32'd0);
        check(last_error, "read of 0x10c fails");
        apb_access(1'b1, 12'h80c, 32'd3);
        check(last_error, "write of 0x80c fails");
        apb_access(1'b0, 12'hffc, 32'd0);
        check(last_error, "read of 0xffc fails");
        expect_reg(STRIPE_HEIGHT, 32'd8, "failed write to an alias leaves STRIPE_HEIGHT");
        write_reg(CAPABILITY, 32'h12345678);
        expect_reg(CAPABILITY, 32'h0030000f, "CAPABILITY ignores writes");
        write_reg(LATENCY, 32'hffffffff);
        write_reg(STRIPES, 32'hffffffff);
        expect_reg(LATENCY, 32'd0, "LATENCY ignores writes");
        expect_reg(STRIPES, 32'd0, "STRIPES ignores writes");

        // unused bits and byte address bits 1:0
        write_reg(STRIPE_HEIGHT | 12'h3, 32'hffffff00);
        expect_reg(STRIPE_HEIGHT, 32'd0, "STRIPE_HEIGHT takes 0");
        write_reg(SEARCH, 32'hffffffff);
        expect_reg(SEARCH | 12'h1, 32'h000000ff, "SEARCH unused bits");
        write_reg(CONFIDENCE, 32'hffffffff);
        expect_reg(CONFIDENCE, 32'h0000ff0f, "CONFIDENCE unused bits");
        write_reg(FILTER, 32'hffffffff);
        expect_reg(FILTER, 32'h00ffffff, "FILTER unused bits");
        write_reg(COMMIT, 32'hfffffffe);
        expect_reg(COMMIT, 32'd0, "COMMIT bit 0 clear does nothing");
        check(cfg_now === RESET_SETTINGS, "shadow writes leave the core settings");

        // commit with a zero height, then switch at the stripe start
        write_reg(STRIPE_HEIGHT, 32'd0);
        write_reg(SEARCH, 32'd33);
        write_reg(CONFIDENCE, 32'h00002a07);
        write_reg(FILTER, 32'h00abcdef);
        write_reg(COMMIT, 32'd1);
        expect_reg(COMMIT, 32'd1, "COMMIT reads 1 after the write");
        read_reg(STATUS, data);
        check(data[1], "STATUS bit 1 set while the commit is in flight");
        wait_commit_done;
        read_reg(STATUS, data);
        check(!data[1], "STATUS bit 1 clear once the commit has arrived");
        check(cfg_now === RESET_SETTINGS, "settings unchanged before the stripe start");
        first = settings(8'd1, 8'd33, 4'd7, 8'h2a, 24'habcdef);
        pulse_start(first);
        apb_cycles(30);
        read_reg(STATUS, data);
        check(!data[1], "STATUS bit 1 clear once the bank is in use");
        pulse_start(first);
        expect_reg(STRIPE_HEIGHT, 32'd0, "STRIPE_HEIGHT reads back 0");

        // The commit carries the shadow as written, and a second COMMIT in
        // flight is ignored. The core is held in reset to keep the first one
        // in flight.
        core_rst_n = 1'b0;
        write_reg(STRIPE_HEIGHT, 32'd5);
        write_reg(COMMIT, 32'd1);
        write_reg(STRIPE_HEIGHT, 32'd6);
        expect_reg(COMMIT, 32'd1, "COMMIT in flight to a core in reset");
        write_reg(COMMIT, 32'd1);
        apb_cycles(10);
        core_rst_n = 1'b1;
        wait_commit_done;
        second = settings(8'd5, 8'd33, 4'd7, 8'h2a, 24'habcdef);
        pulse_start(second);
        apb_cycles(20);
        pulse_start(second);
        expect_reg(STRIPE_HEIGHT, 32'd6, "shadow keeps the later write");

        // two commits between stripes: the last one wins
        write_reg(SEARCH, 32'd1);
        write_reg(COMMIT, 32'd1);
        wait_commit_done;
        write_reg(SEARCH, 32'd2);
        write_reg(COMMIT, 32'd1);
        wait_commit_done;
        pulse_start(settings(8'd6, 8'd2, 4'd7, 8'h2a, 24'habcdef));

        // a commit that arrives with a stripe start is for the next stripe
        write_reg(SEARCH, 32'd3);
        start_on_capture = 1'b1;
        write_reg(COMMIT, 32'd1);
        @(negedge core_clk);
        while (!dut.settings_capture)
            @(negedge core_clk);
        @(posedge core_clk);
        #0.1;
        start_on_capture = 1'b0;
        check(cfg_now === settings(8'd6, 8'd2, 4'd7, 8'h2a, 24'habcdef), "stripe start with the arriving commit keeps the old bank");
        check(dut.bank_ready, "the arriving commit is ready for the next stripe");
        wait_commit_done;
        pulse_start(settings(8'd6, 8'd3, 4'd7, 8'h2a, 24'habcdef));

        // status copies
        stripe_busy = 1'b1;
        apb_cycles(30);
        read_reg(STATUS, data);
        check(data[0], "STATUS bit 0 follows stripe_busy");
        stripe_busy = 1'b0;
        @(posedge core_clk);
        #0.1;
        mono_frame_error = 1'b1;
        @(posedge core_clk);
        #0.1;
        mono_frame_error = 1'b0;
        apb_cycles(30);
        read_reg(STATUS, data);
        check(!data[0] && data[8] && !data[9], "mono framing error is set and held");
        @(posedge core_clk);
        #0.1;
        color_frame_error = 1'b1;
        @(posedge core_clk);
        #0.1;
        color_frame_error = 1'b0;
        apb_cycles(30);
        expect_reg(STATUS, 32'h00000300, "both framing errors");
        write_reg(STATUS, 32'h00000100);
        expect_reg(STATUS, 32'h00000200, "write 1 clears the mono error alone");
        write_reg(STATUS, 32'h00000003);
        expect_reg(STATUS, 32'h00000200, "bits 0 and 1 ignore writes");
        write_reg(STATUS, 32'h00000200);
        expect_reg(STATUS, 32'h00000000, "color error cleared");

        // a clear that meets a copy setting the bit again
        mono_frame_error = 1'b1;
        for (i = 0; i < 300 && coincidences == 0; i = i + 1) begin
            apb_cycles(i % 11);
            write_reg(STATUS, 32'h00000100);
        end
        check(coincidences > 0, "a clear met a new status copy");
        mono_frame_error = 1'b0;
        apb_cycles(30);
        write_reg(STATUS, 32'h00000100);
        expect_reg(STATUS, 32'h00000000, "mono error cleared after the errors stop");

        // latency monitor and stripe count
        for (i = 0; i < 3; i = i + 1) begin
            @(posedge core_clk);
            #0.1;
            prop_valid = 1'b1;
            prop_cycles = (i == 1) ? 4'd7 : 4'd3 + i[3:0];
        end
        @(posedge core_clk);
        #0.1;
        prop_valid = 1'b0;
        stripe_done = 1'b1;
        core_cycles(5);
        #0.1;
        stripe_done = 1'b0;
        apb_cycles(30);
        expect_reg(LATENCY, 32'h00000307, "LATENCY maximum 7 over 3 propagations");
        expect_reg(STRIPES, 32'd5, "STRIPES counts 5");
        @(posedge core_clk);
        #0.1;
        prop_valid = 1'b1;
        prop_cycles = 4'd2;
        core_cycles(4100);
        #0.1;
        prop_valid = 1'b0;
        stripe_done = 1'b1;
        core_cycles(65531);
        #0.1;
        stripe_done = 1'b0;
        apb_cycles(30);
        expect_reg(LATENCY, 32'h000fff07, "LATENCY count saturates at 4095");
        expect_reg(STRIPES, 32'd0, "STRIPES wraps");

        // core reset alone: the banks are kept
        write_reg(FILTER, 32'h00000123);
        write_reg(COMMIT, 32'd1);
        wait_commit_done;
        first = settings(8'd6, 8'd3, 4'd7, 8'h2a, 24'h000123);
        pulse_start(first);
        write_reg(SEARCH, 32'd77);
        stripe_busy = 1'b1;
        core_rst_n = 1'b0;
        core_cycles(4);
        #0.1;
        check(cfg_now === first, "core settings kept in a core reset");
        apb_cycles(8);
        expect_reg(COMMIT, 32'd0, "COMMIT reads 0 through a core reset");
        core_rst_n = 1'b1;
        apb_cycles(20);
        pulse_start(first);
        apb_cycles(30);
        expect_reg(SEARCH, 32'd77, "APB registers keep their values over a core reset");
        expect_reg(LATENCY, 32'd0, "LATENCY returns to 0 after a core reset");
        expect_reg(STRIPES, 32'd0, "STRIPES returns to 0 after a core reset");
        read_reg(STATUS, data);
        check(data[0] && !data[1], "STATUS after the core reset");

        // a stripe in the first cycle after a core reset keeps the committed set
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
        @(negedge core_clk);
        while (core_rst)
            @(negedge core_clk);
        start_pulse = 1'b1;
        @(posedge core_clk);
        #0.1;
        start_pulse = 1'b0;
        check(cfg_now === first, "a stripe in the first cycle after a core reset uses the committed set");
        pulse_start(first);

        // apb reset alone: defaults on the apb side, banks kept
        mono_frame_error = 1'b1;
        core_cycles(2);
        mono_frame_error = 1'b0;
        apb_cycles(30);
        read_reg(STATUS, data);
        check(data[8], "mono error set before the apb reset");
        @(posedge apb_clk);
        #1.0;
        apb_rst_n = 1'b0;
        repeat (8) @(posedge apb_clk);
        apb_rst_n = 1'b1;
        while (!pready)
            @(posedge apb_clk);
        read_reg(STATUS, data);
        check((data & 32'hfffffffe) === 32'd0, "STATUS after the apb reset shows no error");
        apb_cycles(30);
        read_reg(STATUS, data);
        check(data === 32'd1, "STATUS error bits stay clear after a fresh copy");
        expect_reg(SEARCH, 32'd16, "SEARCH back to its reset value");
        expect_reg(FILTER, 32'h00001900, "FILTER back to its reset value");
        expect_reg(COMMIT, 32'd0, "COMMIT 0 after the apb reset");
        check(cfg_now === first, "core keeps its bank over an apb reset");
        pulse_start(first);
        apb_cycles(30);
        read_reg(STATUS, data);
        check(data[0], "fresh status copy after the apb reset");
        stripe_busy = 1'b0;

        // a core reset alone long after the apb reset still keeps the bank
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
        core_cycles(200);
        pulse_start(first);

        // Accesses held over an apb reset complete after it, against the reset
        // values. A COMMIT cut by the reset must never send the shadow that
        // the reset clears (SEARCH 45 here). The pin falls two cycles before
        // the setup phase, because apb_pready follows it through the
        // synchronizer and the port gate and must be low in the access phase
        // to hold it.
        write_reg(SEARCH, 32'd9);
        write_reg(COMMIT, 32'd1);
        wait_commit_done;
        first = settings(8'd8, 8'd9, 4'd4, 8'h10, 24'h001900);
        pulse_start(first);
        write_reg(SEARCH, 32'd45);
        watch_bias = 1'b1;
        fork
            begin
                repeat (2) @(posedge apb_clk);
                apb_access(1'b1, COMMIT, 32'd1);
            end
            begin
                @(posedge apb_clk);
                #3.7;
                apb_rst_n = 1'b0;
                repeat (8) @(posedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        check(!last_error, "COMMIT held over the reset completes without error");
        wait_commit_done;
        pulse_start(RESET_SETTINGS);
        write_reg(SEARCH, 32'd45);
        fork
            begin
                repeat (2) @(posedge apb_clk);
                apb_access(1'b1, COMMIT, 32'd1);
            end
            begin
                @(posedge apb_clk);
                #0.4;
                apb_rst_n = 1'b0;
                repeat (8) @(posedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        wait_commit_done;
        pulse_start(RESET_SETTINGS);
        check(!bias_seen, "no copy of the shadow cleared by the reset reached the core");
        watch_bias = 1'b0;
        fork
            begin
                repeat (2) @(posedge apb_clk);
                apb_access(1'b1, SEARCH, 32'd44);
            end
            begin
                @(posedge apb_clk);
                #0.4;
                apb_rst_n = 1'b0;
                repeat (8) @(posedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        expect_reg(SEARCH, 32'd44, "setting write held over the reset takes effect");
        write_reg(STRIPE_HEIGHT, 32'd5);
        fork
            begin
                repeat (2) @(posedge apb_clk);
                apb_access(1'b0, STRIPE_HEIGHT, 32'd0);
            end
            begin
                @(posedge apb_clk);
                #3.7;
                apb_rst_n = 1'b0;
                repeat (8) @(posedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        check(!last_error && last_data == 32'd8, "read held over the reset returns the reset value");
        fork
            begin
                repeat (2) @(posedge apb_clk);
                apb_access(1'b0, 12'h040, 32'd0);
            end
            begin
                @(posedge apb_clk);
                #0.4;
                apb_rst_n = 1'b0;
                repeat (8) @(posedge apb_clk);
                apb_rst_n = 1'b1;
            end
        join
        check(last_error, "unmapped read held over the reset fails");

        // a write in the first cycle after the apb reset is served
        #0.3;
        apb_rst_n = 1'b0;
        repeat (8) @(posedge apb_clk);
        apb_rst_n = 1'b1;
        @(negedge apb_clk);
        while (!pready)
            @(negedge apb_clk);
        #0.5;
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = SEARCH;
        pwdata = 32'd51;
        @(posedge apb_clk);
        #0.2;
        penable = 1'b1;
        @(negedge apb_clk);
        check(pready && !pslverr, "first access after the apb reset completes");
        @(posedge apb_clk);
        #0.2;
        psel = 1'b0;
        penable = 1'b0;
        expect_reg(SEARCH, 32'd51, "first access after the apb reset is served");

        // a commit while the core is in reset is taken when it leaves reset
        core_rst_n = 1'b0;
        write_reg(COMMIT, 32'd1);
        apb_cycles(10);
        expect_reg(COMMIT, 32'd1, "COMMIT waits for the core in reset");
        core_cycles(20);
        core_rst_n = 1'b1;
        wait_commit_done;
        pulse_start(settings(8'd8, 8'd51, 4'd4, 8'h10, 24'h001900));

        // COMMIT returns to 0 within 64 apb_clk cycles of its write
        write_reg(STRIPE_HEIGHT, 32'd3);
        write_reg(CONFIDENCE, 32'h00000503);
        write_reg(FILTER, 32'h00002222);
        for (i = 0; i < 6; i = i + 1) begin
            write_reg(SEARCH, 32'd60 + i);
            apb_cycles(i);
            write_reg(COMMIT, 32'd1);
            commit_done_after(apb_edges, "commit without a core reset");
            pulse_start(settings(8'd3, 8'd60 + i[7:0], 4'd3, 8'h05, 24'h002222));
        end

        // and within 64 apb_clk cycles of the end of a core reset that follows the write
        for (i = 0; i < 8; i = i + 1) begin
            write_reg(SEARCH, 32'd70 + i);
            write_reg(COMMIT, 32'd1);
            repeat (2 * i) @(posedge core_clk);
            #(0.1 + 0.1 * i);
            core_rst_n = 1'b0;
            repeat (8 + 2 * i) @(posedge core_clk);
            #0.3;
            core_rst_n = 1'b1;
            commit_done_after(apb_edges, "commit across a core reset");
            pulse_start(settings(8'd3, 8'd70 + i[7:0], 4'd3, 8'h05, 24'h002222));
        end

        // status copies through core resets of 8 to 20 cycles at many phases of the handshake
        for (i = 0; i < 26; i = i + 1)
            status_through_core_reset(i % 13, 8 + (i * 5) % 13, 0.05 + 0.03 * i);
        stripe_busy = 1'b0;

        // settings copies through apb resets of 8 to 12 cycles just after a COMMIT
        for (i = 0; i < 20; i = i + 1) begin
            write_reg(SEARCH, 32'd100 + i);
            fork
                apb_access(1'b1, COMMIT, 32'd1);
                begin
                    repeat (2 + i % 4) @(posedge apb_clk);
                    #(0.2 + 0.23 * i);
                    apb_rst_n = 1'b0;
                    repeat (8 + i % 5) @(posedge apb_clk);
                    #1.3;
                    apb_rst_n = 1'b1;
                end
            join
            while (!pready)
                @(posedge apb_clk);
            wait_commit_done;

            // the first commit after the reset changes the word in flight
            write_reg(SEARCH, 32'd140 + i);
            write_reg(COMMIT, 32'd1);
            wait_commit_done;
            pulse_start(settings(8'd8, 8'd140 + i[7:0], 4'd4, 8'h10, 24'h001900));
        end
        check(settings_captures > 40 && status_captures > 400,
              $sformatf("the monitor saw %0d settings and %0d status captures", settings_captures, status_captures));

        $display("apb_regs: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #5000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
