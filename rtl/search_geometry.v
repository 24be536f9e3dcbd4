module search_geometry (
    input  wire         half,
    input  wire [4:0]   bx,
    input  wire [9:0]   by,
    input  wire [7:0]   px,
    input  wire [4:0]   py,
    input  wire [4:0]   slot,
    input  wire [12:0]  last_line,
    input  wire [7:0]   last_address,

    output reg  [3:0]   word,
    output reg  [5:0]   rotate,
    output reg          two_words,
    output reg  [3:0]   left_count,
    output reg  [3:0]   right_first,
    output reg  [7:0]   address,
    output reg          odd_line,
    output reg  [3:0]   top_rows,
    output reg  [3:0]   bottom_rows,

    output reg  [3:0]   ref_word,
    output reg  [5:0]   ref_rotate,
    output reg          ref_two,
    output reg  [7:0]   ref_address
);

    reg  [10:0] x_start;
    reg  [13:0] x_wide;
    reg  [13:0] bits;
    reg  [7:0]  offset;
    reg  [6:0]  index;
    reg  [10:0] right_room;
    reg         outside;

    reg  [13:0] line;
    reg  [13:0] room_below;
    reg  [5:0]  step;

    reg  [6:0]  slot_sum;
    reg  [4:0]  slot_now;

    reg  [11:0] ref_bits;
    reg  [7:0]  ref_offset;

    // window columns: two pixels left of the predicted block, ten bits per pixel
    always @* begin
        x_start = {3'd0, bx, 3'd0} + {{3{px[7]}}, px} - 11'd2;
        x_wide = {{3{x_start[10]}}, x_start};
        bits = {x_wide[10:0], 3'b000} + {x_wide[12:0], 1'b0};
        offset = half ? {1'b0, bits[6:0]} : bits[7:0];
        index = half ? bits[13:7] : {bits[13], bits[13:8]};
        if (bits[13])
            word = 4'd0;
        else if (index > 7'd9)
            word = 4'd9;
        else
            word = index[3:0];
        rotate = offset[7:2];
        right_room = (half ? 11'd128 : 11'd256) - x_start;
        outside = x_start[10] || right_room[10] || right_room < 11'd12;
        two_words = !outside && (half ? offset > 8'd8 : offset > 8'd136);
        if (!x_start[10])
            left_count = 4'd0;
        else if (x_start < 11'h7F4)
            left_count = 4'd12;
        else
            left_count = 4'd0 - x_start[3:0];
        if (right_room[10])
            right_first = 4'd0;
        else if (right_room > 11'd12)
            right_first = 4'd12;
        else
            right_first = right_room[3:0];
    end

    // window lines: rows above the stripe read line 0 and rows below it the last line, so a stream
    // advances its line only from row top_rows up to row bottom_rows; half rows are signed (row -1)
    always @* begin
        step = {py[4], py} - 6'd1;
        line = {half & by[9], by, 3'd0} + {{8{step[5]}}, step};
        room_below = {1'b0, last_line} - line;
        if (!line[13])
            top_rows = 4'd0;
        else if (line < 14'h3FF1)
            top_rows = 4'd15;
        else
            top_rows = 4'd0 - line[3:0];
        if (line[13])
            bottom_rows = 4'd15;
        else if (room_below[13])
            bottom_rows = 4'd0;
        else if (room_below > 14'd15)
            bottom_rows = 4'd15;
        else
            bottom_rows = room_below[3:0];
    end

    // ring slots: the block row's first slot comes with the row (kept by the scheduler and the select), the
    // predictor's rows are added here
    always @* begin
        if (half) begin
            slot_sum = {2'd0, slot} + {step[5], step};
            if (slot_sum[6])
                slot_sum = slot_sum + 7'd25;
            else if (slot_sum >= 7'd25)
                slot_sum = slot_sum - 7'd25;
        end else begin
            slot_sum = {2'd0, slot} + {{2{step[5]}}, step[5:1]};
            if (slot_sum[6])
                slot_sum = slot_sum + 7'd24;
            else if (slot_sum >= 7'd24)
                slot_sum = slot_sum - 7'd24;
        end
        slot_now = slot_sum[4:0];

        if (line[13]) begin
            address = 8'd0;
            odd_line = 1'b0;
        end else if (room_below[13]) begin
            address = last_address;
            odd_line = 1'b1;
        end else begin
            address = {slot_now, 3'b000} + {2'b00, slot_now, 1'b0};
            odd_line = step[0];
        end
        ref_address = {slot, 3'b000} + {2'b00, slot, 1'b0};
    end

    // reference rows start at pixel 8 bx, so their offset is a multiple of 16 bits
    always @* begin
        ref_bits = {1'b0, bx, 6'd0} + {3'd0, bx, 4'd0};
        ref_offset = half ? {1'b0, ref_bits[6:0]} : ref_bits[7:0];
        ref_word = half ? ref_bits[10:7] : ref_bits[11:8];
        ref_rotate = ref_offset[7:2];
        ref_two = half ? ref_offset > 8'd48 : ref_offset > 8'd176;
    end

endmodule
