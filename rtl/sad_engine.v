// kept as its own module: flattened into the search core, the mapper relaxes the difference and sum
// adders to the depth of the core's longest path
(* keep_hierarchy *)
module sad_engine #(
    parameter SHARED_OPERAND = 0
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_enable,
    input  wire [79:0]        window_quarter,
    input  wire [79:0]        window_refine,
    input  wire [79:0]        ref_row,
    input  wire               quarter_mode,
    input  wire               refine_mode,
    input  wire               step_valid,
    input  wire               sum_valid,
    input  wire               step_first,
    input  wire [17:0]        start_value,
    output wire [17:0]        cost
);

    wire        step_clk;
    wire        sum_clk;
    wire [79:0] candidate;

    reg  [10:0] difference;
    reg  [79:0] absdiff;
    reg  [7:0]  negative;
    reg  [79:0] absdiff_q;
    reg  [7:0]  negative_q;
    reg  [17:0] sad_inverted_q;
    wire [17:0] sad;

    reg         sum_first;
    reg  [17:0] base;
    genvar      g;
    reg  [35:0] level_a;
    reg  [35:0] level_b;
    reg  [35:0] level_c;
    reg  [35:0] level_d;
    reg  [35:0] level_e;
    reg  [35:0] level_f;
    reg  [35:0] level_g;
    integer     i;

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_valid | rst),
        .test_enable (scan_enable),
        .gated_clk   (step_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid | rst),
        .test_enable (scan_enable),
        .gated_clk   (sum_clk)
    );

    // engines 0 to 2 read the same pixels in both kinds of round and need no select. The others keep a
    // copy of the mode for each pixel pair, loaded from the mode that the window is taking with its rows,
    // so that no mode net reaches more than one engine's pair of pixels
    generate
        if (SHARED_OPERAND != 0) begin : shared
            assign candidate = window_refine;
        end else begin : select
            for (g = 0; g < 4; g = g + 1) begin : pair
                reg quarter_q;
                reg refine_q;

                (* keep *) always @(posedge clk)
                    quarter_q <= quarter_mode;

                (* keep *) always @(posedge clk)
                    refine_q <= refine_mode;

                assign candidate[20*g +: 20] = (window_quarter[20*g +: 20] & {20{quarter_q}})
                                             | (window_refine[20*g +: 20] & {20{refine_q}});
            end
        end
    endgenerate

    // absolute differences, inverted where negative so that only a +1 is left for the tree
    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            difference = {1'b0, ref_row[10*i +: 10]} - {1'b0, candidate[10*i +: 10]};
            absdiff[10*i +: 10] = difference[9:0] ^ {10{difference[10]}};
            negative[i] = difference[10];
        end
    end

    always @(posedge step_clk) begin
        absdiff_q <= absdiff;
        negative_q <= negative;
    end

    // each engine keeps its own copy of the first-step flag, a cycle before the sum, so that the
    // scheduler's flag reaches fifteen flops instead of every engine's accumulator select
    always @(posedge clk)
        sum_first <= step_first;

    // carry-save tree of the eight differences, with the running sum in the last level so that the start
    // value and the accumulator reach the final adder through one level only; each +1 sits in the free low
    // bit of a carry vector, the last one in the carry input of the final adder
    function automatic [35:0] compress;
        input [17:0] a;
        input [17:0] b;
        input [17:0] c;
        input        low;
        begin
            compress = {a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) | {17'd0, low}};
        end
    endfunction

    always @* begin
        base = sum_first ? start_value : sad;
        level_a = compress({8'd0, absdiff_q[9:0]}, {8'd0, absdiff_q[19:10]}, {8'd0, absdiff_q[29:20]}, negative_q[0]);
        level_b = compress({8'd0, absdiff_q[39:30]}, {8'd0, absdiff_q[49:40]}, {8'd0, absdiff_q[59:50]}, negative_q[1]);
        level_c = compress(level_a[35:18], level_a[17:0], level_b[35:18], negative_q[2]);
        level_d = compress(level_b[17:0], {8'd0, absdiff_q[69:60]}, {8'd0, absdiff_q[79:70]}, negative_q[3]);
        level_e = compress(level_c[35:18], level_c[17:0], level_d[35:18], negative_q[4]);
        level_f = compress(level_e[35:18], level_e[17:0], level_d[17:0], negative_q[5]);
        level_g = compress(level_f[35:18], level_f[17:0], base, negative_q[6]);
    end

    always @(posedge sum_clk)
        sad_inverted_q <= ~(level_g[35:18] + level_g[17:0] + {17'd0, negative_q[7]});

    // the sum is held inverted because the kit's flops have only an inverting output, so that the flop
    // itself drives the long cost wires to the minimum tree
    assign sad = ~sad_inverted_q;
    assign cost = sad;

endmodule
