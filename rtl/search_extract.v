(* keep_hierarchy *)
module search_extract (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_enable,
    input  wire [255:0] full_word,
    input  wire [255:0] level_word,
    input  wire         load,
    input  wire         take_level,
    input  wire [5:0]   rotate,
    input  wire [1:0]   span,
    input  wire         capture,
    input  wire         merge,
    input  wire [3:0]   left_count,
    input  wire [3:0]   right_first,
    output wire [119:0] row
);

    wire         stage_clk;
    wire         hold_clk;
    wire [243:0] stage_32;
    reg  [147:0] stage_8;
    reg  [123:0] stage_2;
    wire [119:0] rotated;

    reg  [6:0]   limit;
    reg  [29:0]  keep;
    reg  [11:0]  left;
    reg  [11:0]  right;
    reg  [243:0] stage_32_q;
    reg  [19:0]  edge_inverted_q;
    reg  [3:0]   coarse_q;
    reg  [3:0]   fine_q;
    reg          odd_q;
    reg  [29:0]  keep_q;
    reg  [11:0]  left_q;
    reg  [11:0]  right_q;
    reg          capture_q;
    reg  [115:0] assembly_q;
    wire [29:0]  fresh;
    wire [11:0]  inner;

    integer      b;
    integer      p;
    integer      n;
    integer      k;

    // rotation right by a number of nibbles; a level word arrives repeated to 256 bits, so it needs no
    // rotation by 32 nibbles
    search_shift #(.IN(64), .OUT(61), .STEP(32), .OTHER(1)) u_shift_32 (
        .data   (full_word),
        .other  (level_word[243:0]),
        .stay   (!take_level && !rotate[5]),
        .shift  (!take_level && rotate[5]),
        .take   (take_level),
        .result (stage_32)
    );

    // nibbles below the word boundary that a merge keeps from the first word, and pixels left and right
    // of the stripe
    always @* begin
        limit = ((span == 2'd0) ? 7'd64 : (span == 2'd1) ? 7'd32 : 7'd16) - {1'b0, rotate};
        for (b = 0; b < 30; b = b + 1)
            keep[b] = merge && (b[6:0] < limit);
        for (p = 0; p < 12; p = p + 1) begin
            left[p] = p[3:0] < left_count;
            right[p] = p[3:0] >= right_first;
        end
    end

    // The read word crosses to the window in a cycle of its own, so the first stage ends in a register
    // and the later stages, the merge and the row write follow a cycle later. The edge pixels are held
    // inverted, because the library's flip-flops have only an inverted output and the merge then takes
    // them without inverters.
    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (scan_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_32_q <= stage_32;
        edge_inverted_q <= take_level ? ~{level_word[255:246], level_word[9:0]} : ~{full_word[255:246], full_word[9:0]};
        coarse_q <= 4'b0001 << rotate[4:3];
        fine_q <= 4'b0001 << rotate[2:1];
        odd_q <= rotate[0];
        keep_q <= keep;
        left_q <= left;
        right_q <= right;
    end

    always @(posedge clk) begin
        if (rst)
            capture_q <= 1'b0;
        else
            capture_q <= capture;
    end

    // two radix-4 stages, by 0, 8, 16 or 24 and by 0, 2, 4 or 6 nibbles, on selects decoded a cycle ahead
    always @* begin
        for (n = 0; n < 37; n = n + 1) begin
            stage_8[4*n +: 4] = 4'd0;
            for (k = 0; k < 4; k = k + 1)
                stage_8[4*n +: 4] = stage_8[4*n +: 4] | ({4{coarse_q[k]}} & stage_32_q[4*(n+8*k) +: 4]);
        end
        for (n = 0; n < 31; n = n + 1) begin
            stage_2[4*n +: 4] = 4'd0;
            for (k = 0; k < 4; k = k + 1)
                stage_2[4*n +: 4] = stage_2[4*n +: 4] | ({4{fine_q[k]}} & stage_8[4*(n+2*k) +: 4]);
        end
    end

    search_shift #(.IN(31), .OUT(30), .STEP(1)) u_shift_1 (
        .data   (stage_2),
        .other  (120'd0),
        .stay   (!odd_q),
        .shift  (odd_q),
        .take   (1'b0),
        .result (rotated)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (capture_q | rst),
        .test_enable (scan_enable),
        .gated_clk   (hold_clk)
    );

    // first word of a straddling row: a row straddles only from a word offset of 140 bits up (a quarter
    // reference at most 64 bits), so no more than 116 bits of it come from the first word
    always @(posedge hold_clk)
        assembly_q <= rotated[115:0];

    // the second word fills the nibbles from the word boundary up; pixels outside the stripe repeat the
    // edge pixel
    assign fresh = ~keep_q;
    assign inner = ~left_q & ~right_q;

    search_merge u_merge (
        .first_part  ({4'd0, assembly_q}),
        .second_part (rotated),
        .keep        (keep_q),
        .fresh       (fresh),
        .first_pixel (~edge_inverted_q[9:0]),
        .last_pixel  (~edge_inverted_q[19:10]),
        .inner       (inner),
        .left        (left_q),
        .right       (right_q),
        .row         (row)
    );

endmodule
