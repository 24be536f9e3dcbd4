`timescale 1ns/1ps
module converters_tb;

    localparam integer LW = 18;
    localparam integer WW = 30;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg  [LW-1:0]          log_in;
    wire [16:0]            log_out;
    wire                   log_zero;
    reg  [WW-1:0]          wide_in;
    wire [16:0]            wide_out;
    wire                   wide_zero;
    reg  signed [17:0]     anti_in;
    wire [1:0]             step_out;
    wire [9:0]             gain_out;

    log2_converter #(.WIDTH(LW), .INT_BITS(5)) u_log (
        .clk(clk), .in_value(log_in), .out_log(log_out), .out_zero(log_zero));
    log2_converter #(.WIDTH(WW), .INT_BITS(5)) u_wide (
        .clk(clk), .in_value(wide_in), .out_log(wide_out), .out_zero(wide_zero));
    antilog_converter #(.IN_WIDTH(18), .Q(0), .OUT_WIDTH(2)) u_step (
        .clk(clk), .in_log(anti_in), .out_value(step_out));
    antilog_converter #(.IN_WIDTH(18), .Q(8), .OUT_WIDTH(10)) u_gain (
        .clk(clk), .in_log(anti_in), .out_value(gain_out));
    wire [1:0]             offset_out;
    vector_step u_offset (
        .clk(clk), .in_log(anti_in), .out_step(offset_out));

    integer lb [0:7];
    integer la [0:7];
    integer ac [0:7];
    integer ad [0:7];

    function automatic longint ref_log2(input longint x);
        longint k, m, i, t;
        k = 0;
        for (int b = 0; b < 62; b++)
            if ((x >> b) & 1)
                k = b;
        if (k <= 12)
            m = (x << (12 - k)) & 4095;
        else
            m = (x >> (k - 12)) & 4095;
        i = m >> 9;
        t = m & 511;
        return 4096 * k + lb[i] + ((la[i] * t + 512) >> 10);
    endfunction

    function automatic longint ref_antilog(input longint value, input longint q, input longint limit);
        longint k, f, j, u, p, s, r;
        k = value >>> 12;
        f = value & 4095;
        j = f >> 9;
        u = f & 511;
        p = 4096 + ac[j] + ((ad[j] * u + 512) >> 10);
        s = k + q - 12;
        if (s >= 0)
            r = (s > 40) ? limit + 1 : (p << s);
        else if (-s > 40)
            r = 0;
        else
            r = (p + (longint'(1) << (-s - 1))) >>> (-s);
        return (r > limit) ? limit : r;
    endfunction

    longint expect_log [0:2];
    longint expect_wide [0:2];
    longint expect_step [0:2];
    longint expect_gain [0:2];
    bit     valid [0:2];
    integer errors = 0;
    integer checked = 0;
    longint x;

    task automatic check_outputs();
        if (valid[1]) begin
            checked++;
            if (log_out !== expect_log[1][16:0] || log_zero !== 1'b0) begin
                if (errors < 10) $display("log2 mismatch: got %0d expected %0d", log_out, expect_log[1]);
                errors++;
            end
            if (wide_out !== expect_wide[1][16:0]) begin
                if (errors < 10) $display("wide log2 mismatch: got %0d expected %0d", wide_out, expect_wide[1]);
                errors++;
            end
            if (offset_out !== ((expect_step[1] > 2) ? 2'd2 : expect_step[1][1:0])) begin
                if (errors < 10) $display("parabola step mismatch: %0d, antilog %0d", offset_out, expect_step[1]);
                errors++;
            end
        end
        // the antilog registers its segment first and answers a cycle later
        if (valid[2]) begin
            if (step_out !== expect_step[2][1:0] || gain_out !== expect_gain[2][9:0]) begin
                if (errors < 10) $display("antilog mismatch: step %0d/%0d gain %0d/%0d",
                                          step_out, expect_step[2], gain_out, expect_gain[2]);
                errors++;
            end
        end
    endtask

    task automatic apply(input longint lv, input longint wv, input longint av);
        log_in = lv[LW-1:0];
        wide_in = wv[WW-1:0];
        anti_in = av[17:0];
        @(posedge clk);
        #0.1;
        for (int s = 2; s > 0; s--) begin
            expect_log[s] = expect_log[s-1];
            expect_wide[s] = expect_wide[s-1];
            expect_step[s] = expect_step[s-1];
            expect_gain[s] = expect_gain[s-1];
            valid[s] = valid[s-1];
        end
        expect_log[0] = ref_log2(lv);
        expect_wide[0] = ref_log2(wv);
        expect_step[0] = ref_antilog(av, 0, 3);
        expect_gain[0] = ref_antilog(av, 8, 1023);
        valid[0] = 1;
        check_outputs();
    endtask

    initial begin
        lb = '{0, 696, 1319, 1882, 2396, 2869, 3307, 3715};
        la = '{1392, 1245, 1126, 1028, 946, 876, 815, 763};
        ac = '{0, 371, 775, 1216, 1697, 2221, 2793, 3416};
        ad = '{741, 809, 882, 962, 1049, 1143, 1247, 1360};
        valid = '{0, 0, 0};
        // every input of the 18-bit converters, with a sweep of wide inputs alongside
        for (longint v = 1; v < (1 << LW); v++) begin
            x = (v * 4093) ^ (v << 12);
            x = x & ((longint'(1) << WW) - 1);
            if (x == 0)
                x = 1;
            apply(v, x, v - (1 << 17));
        end
        for (int b = 0; b < WW; b++) begin
            apply(1, longint'(1) << b, 0);
            apply(1, (longint'(1) << (b + 1)) - 1, 0);
        end
        for (int e = 0; e < 4; e++)
            apply(1, 1, 0);
        // zero flag
        log_in = 0;
        @(posedge clk);
        @(posedge clk);
        @(posedge clk);
        #0.1;
        if (log_zero !== 1'b1) begin
            $display("zero flag not set");
            errors++;
        end
        $display("converters: %0d vectors checked, %0d errors", checked, errors);
        if (errors == 0 && checked > (1 << LW))
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
