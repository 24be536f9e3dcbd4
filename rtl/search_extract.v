(* keep_hierarchy *)
module search_extract (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_enable,
    input  wire [255:0] full_word,
    input  wire [255:0] level_word,
    input  wire         take_level,
    input  wire [5:0]   rotate,
    input  wire [1:0]   span,
    input  wire         capture,
    input  wire         merge,
    input  wire [3:0]   left_count,
    input  wire [3:0]   right_first,
    output wire [119:0] row
);

    wire         hold_clk;
    wire [243:0] stage_32;
    wire [179:0] stage_16;
    wire [147:0] stage_8;
    wire [131:0] stage_4;
    wire [123:0] stage_2;
    wire [119:0] rotated;

    reg  [6:0]   limit;
    reg  [29:0]  keep;
    reg  [243:0] stage_32_q;
    reg  [19:0]  edge_inverted_q;
    reg  [4:0]   rotate_q;
    reg  [29:0]  keep_q;
    reg  [3:0]   left_count_q;
    reg  [3:0]   right_first_q;
    reg          capture_q;
    reg  [115:0] assembly_q;

    reg  [11:0]  left;
    reg  [11:0]  right;
    reg  [11:0]  inner;
    reg  [29:0]  fresh;
    integer      b;
    integer      p;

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

    // nibbles below the word boundary that a merge keeps from the first word
    always @* begin
        limit = ((span == 2'd0) ? 7'd64 : (span == 2'd1) ? 7'd32 : 7'd16) - {1'b0, rotate};
        for (b = 0; b < 30; b = b + 1)
            keep[b] = merge && (b[6:0] < limit);
    end

    // The read word crosses to the window in a cycle of its own, so the first stage ends in a register
    // and the later stages, the merge and the row write follow a cycle later. The edge pixels are held
    // inverted, because the library's flip-flops have only an inverted output and the merge then takes
    // them without inverters.
    always @(posedge clk) begin
        stage_32_q <= stage_32;
        edge_inverted_q <= take_level ? ~{level_word[255:246], level_word[9:0]} : ~{full_word[255:246], full_word[9:0]};
        rotate_q <= rotate[4:0];
        keep_q <= keep;
        left_count_q <= left_count;
        right_first_q <= right_first;
    end

    always @(posedge clk) begin
        if (rst)
            capture_q <= 1'b0;
        else
            capture_q <= capture;
    end

    search_shift #(.IN(61), .OUT(45), .STEP(16)) u_shift_16 (
        .data   (stage_32_q),
        .other  (180'd0),
        .stay   (!rotate_q[4]),
        .shift  (rotate_q[4]),
        .take   (1'b0),
        .result (stage_16)
    );

    search_shift #(.IN(45), .OUT(37), .STEP(8)) u_shift_8 (
        .data   (stage_16),
        .other  (148'd0),
        .stay   (!rotate_q[3]),
        .shift  (rotate_q[3]),
        .take   (1'b0),
        .result (stage_8)
    );

    search_shift #(.IN(37), .OUT(33), .STEP(4)) u_shift_4 (
        .data   (stage_8),
        .other  (132'd0),
        .stay   (!rotate_q[2]),
        .shift  (rotate_q[2]),
        .take   (1'b0),
        .result (stage_4)
    );

    search_shift #(.IN(33), .OUT(31), .STEP(2)) u_shift_2 (
        .data   (stage_4),
        .other  (124'd0),
        .stay   (!rotate_q[1]),
        .shift  (rotate_q[1]),
        .take   (1'b0),
        .result (stage_2)
    );

    search_shift #(.IN(31), .OUT(30), .STEP(1)) u_shift_1 (
        .data   (stage_2),
        .other  (120'd0),
        .stay   (!rotate_q[0]),
        .shift  (rotate_q[0]),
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
    always @* begin
        for (b = 0; b < 30; b = b + 1)
            fresh[b] = !keep_q[b];
        for (p = 0; p < 12; p = p + 1) begin
            left[p] = p[3:0] < left_count_q;
            right[p] = p[3:0] >= right_first_q;
            inner[p] = !left[p] && !right[p];
        end
    end

    search_merge u_merge (
        .first_part  ({4'd0, assembly_q}),
        .second_part (rotated),
        .keep        (keep_q),
        .fresh       (fresh),
        .first_pixel (~edge_inverted_q[9:0]),
        .last_pixel  (~edge_inverted_q[19:10]),
        .inner       (inner),
        .left        (left),
        .right       (right),
        .row         (row)
    );

endmodule
