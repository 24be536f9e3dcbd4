module search_stream #(
    parameter FIRST = 0,
    parameter LAST  = 7,
    parameter CLAMP = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        start_entry,
    input  wire        start_half,
    input  wire [3:0]  start_word,
    input  wire        start_two,
    input  wire [7:0]  start_address,
    input  wire        start_odd,
    input  wire [3:0]  start_top,
    input  wire [3:0]  start_bottom,

    input  wire        room,
    input  wire        grant,
    input  wire        ahead_grant,

    output wire        request,
    output wire [7:0]  address,
    output wire        odd_line,
    output wire        half,
    output wire        capture,
    output wire        merge,
    output wire        complete,
    output wire [3:0]  row,
    output wire        entry,
    output wire        ahead_request,
    output wire [7:0]  ahead_address,
    output wire        ahead_odd,
    output wire        busy,
    output wire        held_second,
    output wire        held_half,
    output wire        held_odd
);

    reg        active_q;
    reg        second_q;
    reg  [3:0] row_q;
    reg  [7:0] base_q;
    reg        odd_q;
    reg        entry_q;
    reg        half_q;
    reg  [3:0] word_q;
    reg        two_q;
    reg  [3:0] top_q;
    reg  [3:0] bottom_q;

    // next line of a row in the ring: full lines come in pairs, one per macro; a row outside the stripe
    // keeps the line of its neighbour inside
    function automatic [8:0] advance;
        input [7:0] base;
        input       odd;
        input       level_half;
        input [3:0] index;
        input [3:0] top;
        input [3:0] bottom;
        reg   [7:0] next;
        begin
            next = (base == (level_half ? 8'd240 : 8'd230)) ? 8'd0 : base + 8'd10;
            if (CLAMP != 0 && (index < top || index >= bottom))
                advance = {base, odd};
            else if (level_half)
                advance = {next, 1'b0};
            else
                advance = {odd ? next : base, !odd};
        end
    endfunction

    // a start is served in its own cycle so that a child's first fetch leaves at once; rows below FIRST
    // are stepped over, one per cycle, without a request
    wire        active = start | active_q;
    wire        second = !start & second_q;
    wire [3:0]  row_now = start ? 4'd0 : row_q;
    wire [7:0]  base_now = start ? start_address : base_q;
    wire        odd_now = start ? start_odd : odd_q;
    wire        skip = row_now < FIRST[3:0];
    wire        half_now = start ? start_half : half_q;
    wire [3:0]  word_now = start ? start_word : word_q;
    wire        two_now = start ? start_two : two_q;
    // a stream with CLAMP 2 only ever holds all its rows on the first line, so it keeps one bit of the count
    wire [3:0]  top_kept = (CLAMP == 2) ? {top_q[3], 3'd0} : top_q;
    wire [3:0]  bottom_kept = (CLAMP == 2) ? 4'd15 : bottom_q;
    wire [3:0]  top_now = start ? start_top : top_kept;
    wire [3:0]  bottom_now = start ? start_bottom : bottom_kept;
    wire [8:0]  next_line = advance(base_now, odd_now, half_now, row_now, top_now, bottom_now);

    // the fetch ahead follows a second word, which never comes in the cycle of a start, so it is formed
    // from the registers alone
    wire [8:0]  ahead_line = advance(base_q, odd_q, half_q, row_q, top_kept, bottom_kept);

    // a row of two words overlaps its second word with the first word of the next row in the other macro
    assign request = active && !skip && (second || room);
    assign address = base_now + {4'd0, word_now} + {7'd0, second};
    assign odd_line = odd_now;
    assign half = half_now;
    assign capture = two_now && !second;
    assign merge = second;
    assign complete = !two_now || second;
    assign row = row_now;
    assign entry = start ? start_entry : entry_q;
    assign ahead_request = active_q && second_q && !half_q && row_q != LAST[3:0] && room && ahead_line[0] != odd_q;
    assign ahead_address = ahead_line[8:1] + {4'd0, word_q};
    assign ahead_odd = ahead_line[0];
    assign busy = active_q;
    assign held_second = second_q;
    assign held_half = half_q;
    assign held_odd = odd_q;

    wire done_row = (request && grant && complete) || (active && skip);
    wire last_row = row_now == LAST[3:0];

    always @(posedge clk) begin
        if (rst) begin
            active_q <= 1'b0;
            second_q <= 1'b0;
        end else if (request && grant) begin
            second_q <= capture || (ahead_request && ahead_grant);
            active_q <= !(complete && last_row);
        end else if (start || (active && skip)) begin
            active_q <= 1'b1;
            second_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            entry_q <= start_entry;
            half_q <= start_half;
            word_q <= start_word;
            two_q <= start_two;
            top_q <= (CLAMP != 0) ? start_top : 4'd0;
            bottom_q <= (CLAMP != 0) ? start_bottom : 4'd15;
        end
        if (start || (request && grant) || (active && skip)) begin
            row_q <= row_now + {3'd0, done_row};
            base_q <= done_row ? next_line[8:1] : base_now;
            odd_q <= done_row ? next_line[0] : odd_now;
        end
    end

endmodule
