module guided_filter (
    input  wire          clk,
    input  wire          rst,
    input  wire          rst_next,
    input  wire          unpack_rst,
    input  wire          scan_enable,
    input  wire          stripe_start,
    input  wire          stripe_start_next,
    input  wire [7:0]    height32,
    input  wire [23:0]   eps,

    input  wire [12:0]   color_lines,
    input  wire [9:0]    vector_rows,
    output reg           vector_request,
    output reg  [4:0]    vector_bx,
    output reg  [9:0]    vector_by,
    input  wire [7:0]    vector_conf,

    // 0 even, 1 odd color macro
    output reg  [1:0]    read_request,
    output reg  [15:0]   read_addr,
    input  wire [1:0]    read_grant,
    input  wire [511:0]  read_data,

    input  wire          guide_write_request,
    input  wire          guide_write_odd,
    input  wire [7:0]    guide_write_addr,
    input  wire [127:0]  guide_write_data_inverted,
    output wire          guide_write_grant,
    input  wire [17:0]   guide_progress,
    output reg  [17:0]   filter_progress,

    output reg           out_valid,
    output reg  [19:0]   out_pixels,
    input  wire [1:0]    out_room_next,

    output wire [12:0]   hold,
    output wire [9:0]    vector_hold
);

    // clocks: cclk runs through the stripe and the pipeline clocks step the
    // arithmetic, so a stall freezes it without hold multiplexers
    wire         cclk;
    wire         window_clk;
    wire         column_clk;
    wire         right_clk;
    wire         centre_clk;
    wire         left_clk;
    wire         box_clk;
    reg          running;
    wire         finished;
    wire         advance;
    wire         take;
    reg          take_color;
    reg          take_guide;
    reg          take_vector;
    reg          color_switch_fetch;
    reg          guide_switch_fetch;
    reg          color_held;
    reg          guide_held;

    always @(posedge clk) begin
        if (rst)
            running <= 1'b0;
        else if (stripe_start)
            running <= 1'b1;
        else if (finished)
            running <= 1'b0;
    end

    wire         stripe_enable = running | stripe_start | rst;

    // Each gate has its own enable flop, loaded from the next values of the reset leaf, the stripe
    // start and running or advance, because the leaf and the start reach every control register and
    // their buffer trees ate into the gates' early clock. The flops equal the OR of those three in
    // every cycle. They are kept, or synthesis merges them.
    wire         running_after;
    wire         advance_next;
    wire         start_after = ~rst & stripe_start_next;
    wire         pipe_enable_next = rst_next | start_after | advance_next;
    reg          stripe_gate_enable;
    reg          window_enable;
    reg          column_enable;
    reg          right_enable;
    reg          centre_enable;
    reg          left_enable;
    reg          box_enable;

    (* keep *) always @(posedge clk)
        stripe_gate_enable <= rst_next | start_after | running_after;

    (* keep *) always @(posedge clk)
        window_enable <= pipe_enable_next;

    (* keep *) always @(posedge clk)
        column_enable <= pipe_enable_next;

    (* keep *) always @(posedge clk)
        right_enable <= pipe_enable_next;

    (* keep *) always @(posedge clk)
        centre_enable <= pipe_enable_next;

    (* keep *) always @(posedge clk)
        left_enable <= pipe_enable_next;

    (* keep *) always @(posedge clk)
        box_enable <= pipe_enable_next;

    clock_gate u_stripe_gate (
        .clk         (clk),
        .enable      (stripe_gate_enable),
        .test_enable (scan_enable),
        .gated_clk   (cclk)
    );

    // the pipeline is split over one gate per stage group and four per lane,
    // all on the same enable, so that each gate has a shallow tree among its
    // own registers
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_enable),
        .gated_clk   (window_clk)
    );

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_enable),
        .test_enable (scan_enable),
        .gated_clk   (column_clk)
    );

    clock_gate u_right_gate (
        .clk         (clk),
        .enable      (right_enable),
        .test_enable (scan_enable),
        .gated_clk   (right_clk)
    );

    clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (centre_enable),
        .test_enable (scan_enable),
        .gated_clk   (centre_clk)
    );

    clock_gate u_left_gate (
        .clk         (clk),
        .enable      (left_enable),
        .test_enable (scan_enable),
        .gated_clk   (left_clk)
    );

    clock_gate u_box_gate (
        .clk         (clk),
        .enable      (box_enable),
        .test_enable (scan_enable),
        .gated_clk   (box_clk)
    );

    wire         clear = rst | stripe_start;
    reg  [12:0]  height;
    reg  [12:0]  last_line;
    reg  [27:0]  epsilon;

    // the settings are stable from the cycle after the stripe start; eps is
    // held with the constant of the variance rows already added
    always @(posedge clk) begin
        height <= {height32, 5'd0};
        last_line <= {height32, 5'd0} - 1'b1;
        epsilon <= {4'd0, eps} + 28'h000FFFF;
    end

    // Line streams. Window row k of line y is row y - 2 + k, clamped to the
    // stripe. Streams 0 and 1 always read the even macro, streams 2 and 3 the
    // odd one, and stream 4 takes row y + 2 from either, so that four of the
    // five next-word registers load from one macro only:
    //   y even: window rows 0 1 2 3 4 from streams 0 2 1 3 4
    //   y odd:  window rows 0 1 2 3 4 from streams 2 0 3 1 4

    // the vector count runs one row ahead of the confidences, except at the end of the stripe
    function automatic confidences_final;
        input [9:0] rows_done;
        input [9:0] row;
        input [7:0] units;
        begin
            confidences_final = ({1'b0, rows_done} > {1'b0, row} + 11'd1) || (rows_done == {units, 2'b00});
        end
    endfunction

    // window rows outside the stripe repeat a row inside it
    function automatic [4:0] copies;
        input [12:0] line;
        input [12:0] last;
        begin
            copies[0] = (line <= 13'd1);
            copies[1] = (line == 13'd0);
            copies[2] = 1'b0;
            copies[3] = (line == last);
            copies[4] = (line >= last - 1'b1);
        end
    endfunction

    // streams whose window row is a copy fetch nothing
    function automatic [4:0] idle_streams;
        input [4:0] copy;
        input       odd;
        begin
            idle_streams[0] = odd ? copy[1] : copy[0];
            idle_streams[1] = odd ? copy[3] : copy[2];
            idle_streams[2] = odd ? copy[0] : copy[1];
            idle_streams[3] = odd ? copy[2] : copy[3];
            idle_streams[4] = copy[4];
        end
    endfunction

    // ring slot of each stream's row against the slot of line y:
    // {one up, one down} per stream
    function automatic [9:0] slot_steps;
        input odd;
        begin
            slot_steps[1:0] = {~odd, 1'b0};
            slot_steps[3:2] = {1'b0, odd};
            slot_steps[5:4] = 2'b10;
            slot_steps[7:6] = 2'b00;
            slot_steps[9:8] = 2'b01;
        end
    endfunction

    function automatic [2:0] lowest;
        input [4:0] set;
        integer     i;
        begin
            lowest = 3'd0;
            for (i = 4; i >= 0; i = i - 1)
                if (set[i])
                    lowest = i[2:0];
        end
    endfunction

    // carry-save reduction of up to 20 rows of 40 bits to a sum and a carry
    // row; rows are taken three at a time in their given order, so callers list
    // rows of equal weight next to each other
    function automatic [79:0] reduce_rows;
        input [799:0] rows;
        input integer count;
        reg   [799:0] current;
        reg   [799:0] next;
        reg   [39:0]  first;
        reg   [39:0]  second;
        reg   [39:0]  third;
        integer       remaining;
        integer       groups;
        integer       level;
        integer       i;
        begin
            current = rows;
            remaining = count;
            for (level = 0; level < 8; level = level + 1) begin
                if (remaining > 2) begin
                    groups = remaining / 3;
                    next = (current >> (120 * groups)) << (80 * groups);
                    for (i = 0; i < 6; i = i + 1) begin
                        if (i < groups) begin
                            first = current[(3*i)*40 +: 40];
                            second = current[(3*i + 1)*40 +: 40];
                            third = current[(3*i + 2)*40 +: 40];
                            next[(2*i)*40 +: 40] = first ^ second ^ third;
                            next[(2*i + 1)*40 +: 40] = ((first & second) | (first & third) | (second & third)) << 1;
                        end
                    end
                    current = next;
                    remaining = 2 * groups + remaining % 3;
                end
            end
            reduce_rows = current[79:0];
        end
    endfunction

    reg  [4:0]   front_idle;
    reg          front_done;
    reg          conf_ready;

    // color words, one column (word index) ahead of the streams
    reg  [12:0]  color_line;
    reg  [3:0]   color_word;
    reg  [4:0]   color_slot;
    reg          color_open;
    reg          color_done;
    reg  [4:0]   color_wanted;
    reg  [4:0]   color_next_valid;
    reg  [1279:0] color_next;
    reg  [5:0]   color_request_stream;
    reg  [1:0]   color_arrive_1;
    reg  [1:0]   color_arrive_2;
    reg  [5:0]   color_stream_1;
    reg  [5:0]   color_stream_2;

    reg  [4:0]   color_idle;
    reg          color_odd;
    reg          color_line_ready;
    wire [12:0]  color_top = (color_line + 13'd2 > last_line) ? last_line : color_line + 13'd2;

    // the fetch line's assignment, one cycle late: a column starts only after
    // the words of the one before have arrived and been taken
    always @(posedge clk) begin
        color_idle <= idle_streams(copies(color_line, last_line), color_line[0]);
        color_odd <= color_line[0];
        color_line_ready <= (color_lines > color_top);
    end

    wire [9:0]   color_steps = slot_steps(color_odd);
    wire [4:0]   color_on_even = {~color_odd, 4'b0011};
    wire         color_switch;
    wire         color_pending = (|color_arrive_1) | (|color_arrive_2);
    wire         color_consume = take_color & color_switch_fetch;

    // a column starts in the cycle that the streams take the last one
    wire         color_column_start = ~color_open & ~color_done & (color_consume | ~color_held) &
                                      ~color_pending & ((color_word != 4'd0) | color_line_ready);
    wire [4:0]   color_up = (color_slot == 5'd0) ? 5'd23 : color_slot - 1'b1;
    wire [4:0]   color_down = (color_slot == 5'd23) ? 5'd0 : color_slot + 1'b1;

    function automatic [7:0] color_address;
        input [4:0]  slot;
        input [4:0]  up;
        input [4:0]  down;
        input [1:0]  step;
        input [3:0]  word;
        reg   [4:0]  row_slot;
        begin
            row_slot = step[1] ? up : step[0] ? down : slot;
            color_address = {row_slot, 3'd0} + {2'd0, row_slot, 1'd0} + {4'd0, word};
        end
    endfunction

    // the first requests of a column are prepared before it opens, so that it
    // can open in the cycle the streams take the column before
    wire [4:0]   color_first_even_set = ~color_idle & color_on_even;
    wire [4:0]   color_first_odd_set = ~color_idle & ~color_on_even;
    wire [2:0]   color_first_even_pick = lowest(color_first_even_set);
    wire [2:0]   color_first_odd_pick = lowest(color_first_odd_set);
    reg  [2:0]   color_start_pick_even;
    reg  [2:0]   color_start_pick_odd;
    reg  [7:0]   color_start_addr_even;
    reg  [7:0]   color_start_addr_odd;
    reg          color_start_even;
    reg          color_start_odd;
    reg  [4:0]   color_start_left;

    always @(posedge clk) begin
        color_start_pick_even <= color_first_even_pick;
        color_start_pick_odd <= color_first_odd_pick;
        color_start_addr_even <= color_address(color_slot, color_up, color_down,
                                               color_steps[2*color_first_even_pick +: 2], color_word);
        color_start_addr_odd <= color_address(color_slot, color_up, color_down,
                                              color_steps[2*color_first_odd_pick +: 2], color_word);
        color_start_even <= |color_first_even_set;
        color_start_odd <= |color_first_odd_set;
        color_start_left <= ~color_idle & ~({4'd0, |color_first_even_set} << color_first_even_pick) &
                            ~({4'd0, |color_first_odd_set} << color_first_odd_pick);
    end

    wire [4:0]   color_wanted_even = color_wanted & color_on_even;
    wire [4:0]   color_wanted_odd = color_wanted & ~color_on_even;
    wire [2:0]   color_next_even_pick = lowest(color_wanted_even);
    wire [2:0]   color_next_odd_pick = lowest(color_wanted_odd);
    wire [2:0]   color_pick_even = color_column_start ? color_start_pick_even : color_next_even_pick;
    wire [2:0]   color_pick_odd = color_column_start ? color_start_pick_odd : color_next_odd_pick;
    wire [7:0]   color_addr_even = color_column_start ? color_start_addr_even :
                                   color_address(color_slot, color_up, color_down,
                                                 color_steps[2*color_next_even_pick +: 2], color_word);
    wire [7:0]   color_addr_odd = color_column_start ? color_start_addr_odd :
                                  color_address(color_slot, color_up, color_down,
                                                color_steps[2*color_next_odd_pick +: 2], color_word);

    wire [1:0]   color_granted = read_request & read_grant;
    wire         color_issue_even = color_column_start ? color_start_even :
                                    (|color_wanted_even) & (~read_request[0] | read_grant[0]);
    wire         color_issue_odd = color_column_start ? color_start_odd :
                                   (|color_wanted_odd) & (~read_request[1] | read_grant[1]);
    wire [4:0]   color_left = color_column_start ? color_start_left :
                              color_wanted & ~({4'd0, color_issue_even} << color_next_even_pick) &
                              ~({4'd0, color_issue_odd} << color_next_odd_pick);

    // The column end takes the grants only at its last gates, because a grant waits on the line buffer's
    // write from the color ingress. An open column ends when each macro has at most one word left and
    // that word issues.
    wire [4:0]   color_first_even = color_wanted_even & (~color_wanted_even + 5'd1);
    wire [4:0]   color_first_odd = color_wanted_odd & (~color_wanted_odd + 5'd1);
    wire         color_one_each = ~(|(color_wanted & ~color_first_even & ~color_first_odd));
    wire         color_even_clear = ~(|color_wanted_even) | ~read_request[0] | read_grant[0];
    wire         color_odd_clear = ~(|color_wanted_odd) | ~read_request[1] | read_grant[1];
    wire         color_column_end = color_column_start ? ~(|color_start_left) :
                                    color_open & color_one_each & color_even_clear & color_odd_clear;

    always @(posedge cclk) begin
        if (clear) begin
            color_line <= 13'd0;
            color_word <= 4'd0;
            color_slot <= 5'd0;
            color_open <= 1'b0;
            color_done <= 1'b0;
            color_wanted <= 5'd0;
            read_request <= 2'd0;
        end else begin
            color_wanted <= color_left;
            if (color_column_start)
                color_open <= 1'b1;

            if (color_column_end) begin
                color_open <= 1'b0;
                if (color_word == 4'd9) begin
                    color_word <= 4'd0;
                    color_line <= color_line + 1'b1;
                    if (color_line[0])
                        color_slot <= color_down;
                    if (color_line == last_line)
                        color_done <= 1'b1;
                end else begin
                    color_word <= color_word + 1'b1;
                end
            end

            if (color_issue_even)
                read_request[0] <= 1'b1;
            else if (color_granted[0])
                read_request[0] <= 1'b0;
            if (color_issue_odd)
                read_request[1] <= 1'b1;
            else if (color_granted[1])
                read_request[1] <= 1'b0;
        end
    end

    always @(posedge cclk) begin
        if (color_issue_even) begin
            read_addr[7:0] <= color_addr_even;
            color_request_stream[2:0] <= color_pick_even;
        end
        if (color_issue_odd) begin
            read_addr[15:8] <= color_addr_odd;
            color_request_stream[5:3] <= color_pick_odd;
        end
        color_stream_1 <= color_request_stream;
        color_stream_2 <= color_stream_1;
    end

    // words land in the read data register two cycles after the grant
    wire [4:0]   color_valid_after = clear ? 5'd0 : (color_next_valid & ~{5{color_consume}}) |
                                                    ({4'd0, color_arrive_2[0]} << color_stream_2[2:0]) |
                                                    ({4'd0, color_arrive_2[1]} << color_stream_2[5:3]);

    always @(posedge cclk) begin
        if (clear) begin
            color_arrive_1 <= 2'd0;
            color_arrive_2 <= 2'd0;
        end else begin
            color_arrive_1 <= color_granted;
            color_arrive_2 <= color_arrive_1;
        end
        color_next_valid <= color_valid_after;
    end

    // arriving word per stream, decoded a stage early for the word gates, and the macro of stream 4,
    // which is read last, in both polarities so that its word select is one cell per bit
    reg  [4:0]   color_land;
    reg          color_last_even;
    reg          color_last_odd;
    integer      j;

    always @(posedge cclk) begin
        for (j = 0; j < 5; j = j + 1)
            color_land[j] <= ~clear & ((color_arrive_1[0] & (j != 2) & (j != 3) & (color_stream_1[2:0] == j))
                                       | (color_arrive_1[1] & (j != 0) & (j != 1) & (color_stream_1[5:3] == j)));
        color_last_even <= color_arrive_1[0] & (color_stream_1[2:0] == 3'd4);
        color_last_odd <= color_arrive_1[1] & (color_stream_1[5:3] == 3'd4);
    end

    genvar k;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_color_next
            wire next_clk;
            reg  next_rst;

            // copy of the reset leaf for the gate
            (* keep *) always @(posedge clk)
                next_rst <= rst_next;

            clock_gate u_next_gate (
                .clk         (clk),
                .enable      (color_land[k] | next_rst),
                .test_enable (scan_enable),
                .gated_clk   (next_clk)
            );

            if (k < 2) begin : g_even
                always @(posedge next_clk)
                    color_next[k*256 +: 256] <= read_data[255:0];
            end else if (k < 4) begin : g_odd
                always @(posedge next_clk)
                    color_next[k*256 +: 256] <= read_data[511:256];
            end else begin : g_either
                always @(posedge next_clk)
                    color_next[k*256 +: 256] <= (read_data[511:256] & {256{color_last_odd}}) |
                                                (read_data[255:0] & {256{color_last_even}});
            end
        end
    endgenerate

    // guide words: streams 0 to 3 keep the next word in their own register,
    // stream 4 takes it from its macro's read data register, which is read
    // last in each column and holds its word until the next read
    reg  [12:0]  guide_line;
    reg  [4:0]   guide_word;
    reg  [2:0]   guide_slot;
    reg          guide_open;
    reg          guide_done;
    reg  [4:0]   guide_wanted;
    reg  [3:0]   guide_next_valid;
    reg          guide_direct_valid;
    reg          guide_direct_odd;
    reg          guide_direct_even;
    reg  [511:0] guide_next;
    reg  [1:0]   guide_read;
    reg  [15:0]  guide_read_addr;
    reg  [5:0]   guide_request_stream;
    reg  [1:0]   guide_arrive_1;
    reg  [1:0]   guide_arrive_2;
    reg  [5:0]   guide_stream_1;
    reg  [5:0]   guide_stream_2;
    wire [255:0] guide_data;

    reg  [4:0]   guide_idle;
    reg          guide_odd;
    wire [12:0]  guide_top = (guide_line + 13'd2 > last_line) ? last_line : guide_line + 13'd2;
    wire         guide_written;

    reg  [12:0]  guide_top_line;
    reg  [4:0]   guide_top_word;

    // two cycles late, still ahead of the column start
    always @(posedge clk) begin
        guide_idle <= idle_streams(copies(guide_line, last_line), guide_line[0]);
        guide_odd <= guide_line[0];
        guide_top_line <= guide_top;
        guide_top_word <= guide_word;
    end

    // The warp's progress is compared with the next need a cycle ahead, and a guide word written in that
    // cycle adds one, so that the column start takes two gates of flops instead of an 18-bit compare.
    wire [17:0]  guide_needed_next = {1'b0, guide_top_line, 4'd0} + {3'd0, guide_top_line, 2'd0} +
                                     {13'd0, guide_top_word};
    reg          guide_ahead;
    reg          guide_level;
    reg          guide_stored;

    always @(posedge clk) begin
        guide_ahead <= ~clear & (guide_progress > guide_needed_next);
        guide_level <= ~clear & (guide_progress == guide_needed_next);
        guide_stored <= guide_write_request & guide_write_grant;
    end

    assign guide_written = guide_ahead | (guide_level & guide_stored);

    wire [9:0]   guide_steps = slot_steps(guide_odd);
    wire [4:0]   guide_on_even = {~guide_odd, 4'b0011};
    wire         guide_switch;
    wire         guide_pending = (|guide_arrive_1) | (|guide_arrive_2);
    wire         guide_consume = take_guide & guide_switch_fetch;
    wire         guide_column_start = ~guide_open & ~guide_done & (guide_consume | ~guide_held) & ~guide_pending &
                                      guide_written;
    wire [2:0]   guide_up = (guide_slot == 3'd0) ? 3'd5 : guide_slot - 1'b1;
    wire [2:0]   guide_down = (guide_slot == 3'd5) ? 3'd0 : guide_slot + 1'b1;

    function automatic [7:0] guide_address;
        input [2:0]  slot;
        input [2:0]  up;
        input [2:0]  down;
        input [1:0]  step;
        input [4:0]  word;
        reg   [2:0]  row_slot;
        begin
            row_slot = step[1] ? up : step[0] ? down : slot;
            guide_address = {1'b0, row_slot, 4'd0} + {3'd0, row_slot, 2'd0} + {3'd0, word};
        end
    endfunction

    wire [4:0]   guide_first_even_set = ~guide_idle & guide_on_even;
    wire [4:0]   guide_first_odd_set = ~guide_idle & ~guide_on_even;
    wire [2:0]   guide_first_even_pick = lowest(guide_first_even_set);
    wire [2:0]   guide_first_odd_pick = lowest(guide_first_odd_set);
    reg  [2:0]   guide_start_pick_even;
    reg  [2:0]   guide_start_pick_odd;
    reg  [7:0]   guide_start_addr_even;
    reg  [7:0]   guide_start_addr_odd;
    reg          guide_start_even;
    reg          guide_start_odd;
    reg  [4:0]   guide_start_left;

    always @(posedge clk) begin
        guide_start_pick_even <= guide_first_even_pick;
        guide_start_pick_odd <= guide_first_odd_pick;
        guide_start_addr_even <= guide_address(guide_slot, guide_up, guide_down,
                                               guide_steps[2*guide_first_even_pick +: 2], guide_word);
        guide_start_addr_odd <= guide_address(guide_slot, guide_up, guide_down,
                                              guide_steps[2*guide_first_odd_pick +: 2], guide_word);
        guide_start_even <= |guide_first_even_set;
        guide_start_odd <= |guide_first_odd_set;
        guide_start_left <= ~guide_idle & ~({4'd0, |guide_first_even_set} << guide_first_even_pick) &
                            ~({4'd0, |guide_first_odd_set} << guide_first_odd_pick);
    end

    wire [4:0]   guide_wanted_even = guide_wanted & guide_on_even;
    wire [4:0]   guide_wanted_odd = guide_wanted & ~guide_on_even;
    wire [2:0]   guide_next_even_pick = lowest(guide_wanted_even);
    wire [2:0]   guide_next_odd_pick = lowest(guide_wanted_odd);
    wire [2:0]   guide_pick_even = guide_column_start ? guide_start_pick_even : guide_next_even_pick;
    wire [2:0]   guide_pick_odd = guide_column_start ? guide_start_pick_odd : guide_next_odd_pick;
    wire [7:0]   guide_addr_even = guide_column_start ? guide_start_addr_even :
                                   guide_address(guide_slot, guide_up, guide_down,
                                                 guide_steps[2*guide_next_even_pick +: 2], guide_word);
    wire [7:0]   guide_addr_odd = guide_column_start ? guide_start_addr_odd :
                                  guide_address(guide_slot, guide_up, guide_down,
                                                guide_steps[2*guide_next_odd_pick +: 2], guide_word);
    wire         guide_issue_even = guide_column_start ? guide_start_even : |guide_wanted_even;
    wire         guide_issue_odd = guide_column_start ? guide_start_odd : |guide_wanted_odd;
    wire [4:0]   guide_left = guide_column_start ? guide_start_left :
                              guide_wanted & ~({4'd0, guide_issue_even} << guide_next_even_pick) &
                              ~({4'd0, guide_issue_odd} << guide_next_odd_pick);
    wire         guide_column_end = (guide_open | guide_column_start) & ~(|guide_left);

    always @(posedge cclk) begin
        if (clear) begin
            guide_line <= 13'd0;
            guide_word <= 5'd0;
            guide_slot <= 3'd0;
            guide_open <= 1'b0;
            guide_done <= 1'b0;
            guide_wanted <= 5'd0;
            guide_read <= 2'd0;
            filter_progress <= 18'd0;
        end else begin
            guide_wanted <= guide_left;
            if (guide_column_start)
                guide_open <= 1'b1;

            if (guide_column_end) begin
                guide_open <= 1'b0;
                filter_progress <= filter_progress + 1'b1;
                if (guide_word == 5'd19) begin
                    guide_word <= 5'd0;
                    guide_line <= guide_line + 1'b1;
                    if (guide_line[0])
                        guide_slot <= guide_down;
                    if (guide_line == last_line)
                        guide_done <= 1'b1;
                end else begin
                    guide_word <= guide_word + 1'b1;
                end
            end

            // the filter's reads always win the guide macros, one cycle each
            guide_read <= {guide_issue_odd, guide_issue_even};
        end
    end

    always @(posedge cclk) begin
        if (guide_issue_even) begin
            guide_read_addr[7:0] <= guide_addr_even;
            guide_request_stream[2:0] <= guide_pick_even;
        end
        if (guide_issue_odd) begin
            guide_read_addr[15:8] <= guide_addr_odd;
            guide_request_stream[5:3] <= guide_pick_odd;
        end
        guide_stream_1 <= guide_request_stream;
        guide_stream_2 <= guide_stream_1;
    end

    wire         direct_even = guide_arrive_2[0] & (guide_stream_2[2:0] == 3'd4);
    wire         direct_odd = guide_arrive_2[1] & (guide_stream_2[5:3] == 3'd4);

    wire [3:0]   guide_valid_after = clear ? 4'd0 :
                                     (guide_next_valid & ~{4{guide_consume}}) |
                                     ({3'd0, guide_arrive_2[0] & ~guide_stream_2[2]} << guide_stream_2[1:0]) |
                                     ({3'd0, guide_arrive_2[1] & ~guide_stream_2[5]} << guide_stream_2[4:3]);
    wire         guide_direct_after = ~clear & ((guide_direct_valid & ~guide_consume) | direct_even | direct_odd);

    always @(posedge cclk) begin
        if (clear) begin
            guide_arrive_1 <= 2'd0;
            guide_arrive_2 <= 2'd0;
        end else begin
            guide_arrive_1 <= guide_read;
            guide_arrive_2 <= guide_arrive_1;
        end
        guide_next_valid <= guide_valid_after;
        guide_direct_valid <= guide_direct_after;
    end

    // the macro of the direct word in both polarities, so that its select is one cell per bit
    always @(posedge cclk) begin
        if (direct_even) begin
            guide_direct_odd <= 1'b0;
            guide_direct_even <= 1'b1;
        end
        if (direct_odd) begin
            guide_direct_odd <= 1'b1;
            guide_direct_even <= 1'b0;
        end
    end

    wire [127:0] guide_direct = (guide_data[255:128] & {128{guide_direct_odd}}) |
                                (guide_data[127:0] & {128{guide_direct_even}});

    reg  [3:0]   guide_land;

    always @(posedge cclk) begin
        for (j = 0; j < 4; j = j + 1)
            guide_land[j] <= ~clear & ((j < 2) ? guide_arrive_1[0] & (guide_stream_1[2:0] == j)
                                               : guide_arrive_1[1] & (guide_stream_1[5:3] == j));
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_guide_next
            wire next_clk;
            reg  next_rst;

            (* keep *) always @(posedge clk)
                next_rst <= rst_next;

            clock_gate u_next_gate (
                .clk         (clk),
                .enable      (guide_land[k] | next_rst),
                .test_enable (scan_enable),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk)
                guide_next[k*128 +: 128] <= (k < 2) ? guide_data[127:0] : guide_data[255:128];
        end
    endgenerate

    // guide macros: the filter's reads first, then the warp's writes
    wire         guide_write_even = guide_write_request & ~guide_write_odd & ~guide_read[0];
    wire         guide_write_odd_macro = guide_write_request & guide_write_odd & ~guide_read[1];

    assign guide_write_grant = guide_write_even | guide_write_odd_macro;

    sram_256x128 #(
        .INVERTED_WRITE (1)
    ) u_guide_even (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (guide_read[0] | guide_write_even),
        .we          (~guide_read[0]),
        .addr        (guide_read[0] ? guide_read_addr[7:0] : guide_write_addr),
        .write_data  (guide_write_data_inverted),
        .read_data   (guide_data[127:0])
    );

    sram_256x128 #(
        .INVERTED_WRITE (1)
    ) u_guide_odd (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (guide_read[1] | guide_write_odd_macro),
        .we          (~guide_read[1]),
        .addr        (guide_read[1] ? guide_read_addr[15:8] : guide_write_addr),
        .write_data  (guide_write_data_inverted),
        .read_data   (guide_data[255:128])
    );

    // two pixels of each stream's row per step
    reg  [12:0]  front_row;
    reg  [6:0]   front_pair;
    reg          front_start;
    wire [99:0]  color_raw;
    wire [99:0]  guide_raw;
    wire         color_switch_next;
    wire         guide_switch_next;

    line_unpacker #(
        .WORD      (256),
        .STEP      (20),
        .GRAIN     (4),
        .GRAIN_LOG (2),
        .POS       (8),
        .LANES     (5)
    ) u_color (
        .clk         (clk),
        .rst         (unpack_rst),
        .scan_enable (scan_enable),
        .clear       (stripe_start),
        .advance     (take_color),
        .next_word   (color_next),
        .switch      (color_switch),
        .switch_next (color_switch_next),
        .data        (color_raw)
    );

    line_unpacker #(
        .WORD      (128),
        .STEP      (20),
        .GRAIN     (4),
        .GRAIN_LOG (2),
        .POS       (7),
        .LANES     (5)
    ) u_guide (
        .clk         (clk),
        .rst         (unpack_rst),
        .scan_enable (scan_enable),
        .clear       (stripe_start),
        .advance     (take_guide),
        .next_word   ({guide_direct, guide_next}),
        .switch      (guide_switch),
        .switch_next (guide_switch_next),
        .data        (guide_raw)
    );


    // a line start that is not ready lets bubbles through, a stall inside a
    // line freezes the pipeline so that its columns stay adjacent
    wire         front_start_after = clear | (take ? (front_pair == 7'd127) : front_start);

    always @(posedge cclk) begin
        if (clear) begin
            front_row <= 13'd0;
            front_pair <= 7'd0;
        end else if (take) begin
            front_pair <= front_pair + 1'b1;
            if (front_pair == 7'd127)
                front_row <= front_row + 1'b1;
        end
        front_start <= front_start_after;
    end

    // vector count, taken once it has held for 8 cycles, because the store raises it as it starts
    // writing the confidences of a row
    reg  [9:0]   rows_seen;
    reg  [2:0]   rows_age;
    reg  [9:0]   rows_late;

    always @(posedge clk) begin
        if (clear) begin
            rows_seen <= 10'd0;
            rows_age <= 3'd0;
            rows_late <= 10'd0;
        end else begin
            rows_seen <= vector_rows;
            if (vector_rows != rows_seen)
                rows_age <= 3'd0;
            else if (rows_age != 3'd7)
                rows_age <= rows_age + 3'd1;
            if (rows_age == 3'd7)
                rows_late <= rows_seen;
        end
    end

    // flags of the line the next pair belongs to: those of the following line
    // are prepared while this one runs and taken over as it ends
    wire         front_line_end = take & (front_pair == 7'd127);
    wire [12:0]  front_row_after = front_row + 1'b1;
    reg          front_odd;
    reg  [4:0]   after_copy;
    reg          after_last;
    reg          after_done;
    reg          after_conf;

    always @(posedge clk) begin
        after_copy <= copies(front_row_after, last_line);
        after_last <= (front_row_after == last_line);
        after_done <= (front_row_after == height);
        after_conf <= confidences_final(rows_late, front_row_after[12:3], height32);
    end

    wire [4:0]   front_idle_after = clear ? 5'b00101 : front_line_end ? idle_streams(after_copy, ~front_odd) : front_idle;
    wire         front_done_after = ~clear & (front_line_end ? after_done : front_done);
    wire         conf_ready_after = front_line_end ? after_conf : confidences_final(rows_late, front_row[12:3], height32);

    always @(posedge clk) begin
        if (clear)
            front_odd <= 1'b0;
        else if (front_line_end)
            front_odd <= ~front_odd;
        front_idle <= front_idle_after;
        front_done <= front_done_after;
        conf_ready <= conf_ready_after;
    end

    // Streams to window slots. The column sums do not depend on the order of the rows, so only the
    // centre row (slot 2) keeps its place, and a row that repeats at a stripe edge takes the slot of
    // the stream that fetched nothing. The picks are one-hot per slot and registered with the line
    // flags, so that each slot bit is one cell:
    //   slot 0: stream 0, or 1 on line 0
    //   slot 1: stream 2, or 1 on line 0, or 0 on line 1
    //   slot 2: stream 1 on even lines, 3 on odd ones
    //   slot 3: stream 3 on even lines, 1 on odd ones, swapped on the last line
    //   slot 4: stream 4, or the stream of slot 3 on the line before the last, or of slot 2 on the last
    function automatic [11:0] window_picks;
        input [4:0]  copy;
        input        last;
        input        odd;
        reg          top;
        reg          second;
        reg          swap;
        begin
            top = copy[1];
            second = copy[0] & ~copy[1];
            swap = odd ^ last;
            window_picks[1:0] = {top, ~top};
            window_picks[4:2] = {top, second, ~top & ~second};
            window_picks[6:5] = {odd, ~odd};
            window_picks[8:7] = {~swap, swap};
            window_picks[11:9] = {copy[4] & ~swap, copy[4] & swap, ~copy[4]};
        end
    endfunction

    reg  [11:0]  window_pick;

    always @(posedge clk) begin
        if (clear)
            window_pick <= window_picks(5'b00011, 1'b0, 1'b0);
        else if (front_line_end)
            window_pick <= window_picks(after_copy, after_last, ~front_odd);
    end

    function automatic [99:0] window_rows;
        input [99:0] raw;
        input [11:0] pick;
        reg   [19:0] stream_0;
        reg   [19:0] stream_1;
        reg   [19:0] stream_2;
        reg   [19:0] stream_3;
        reg   [19:0] stream_4;
        begin
            stream_0 = raw[19:0];
            stream_1 = raw[39:20];
            stream_2 = raw[59:40];
            stream_3 = raw[79:60];
            stream_4 = raw[99:80];
            window_rows[19:0] = (stream_0 & {20{pick[0]}}) | (stream_1 & {20{pick[1]}});
            window_rows[39:20] = (stream_2 & {20{pick[2]}}) | (stream_0 & {20{pick[3]}}) | (stream_1 & {20{pick[4]}});
            window_rows[59:40] = (stream_1 & {20{pick[5]}}) | (stream_3 & {20{pick[6]}});
            window_rows[79:60] = (stream_1 & {20{pick[7]}}) | (stream_3 & {20{pick[8]}});
            window_rows[99:80] = (stream_4 & {20{pick[9]}}) | (stream_1 & {20{pick[10]}}) | (stream_3 & {20{pick[11]}});
        end
    endfunction

    // confidence per block, read as the block enters
    wire [63:0]  conf_queue;
    reg  [2:0]   conf_write;
    reg  [2:0]   conf_read;
    reg          conf_asked;
    reg          conf_arrive;
    wire         conf_pop;

    // the store answers two cycles after the request
    always @(posedge cclk) begin
        if (clear) begin
            vector_request <= 1'b0;
            conf_asked <= 1'b0;
            conf_arrive <= 1'b0;
            conf_write <= 3'd0;
            conf_read <= 3'd0;
        end else begin
            vector_request <= take_vector & (front_pair[1:0] == 2'd0);
            conf_asked <= vector_request;
            conf_arrive <= conf_asked;
            if (conf_arrive)
                conf_write <= conf_write + 1'b1;
            if (conf_pop)
                conf_read <= conf_read + 1'b1;
        end
    end

    always @(posedge cclk) begin
        if (take_vector & (front_pair[1:0] == 2'd0)) begin
            vector_bx <= front_pair[6:2];
            vector_by <= front_row[12:3];
        end
    end

    // entry of the arriving confidence, decoded a cycle early for the entry gates
    reg  [7:0]   conf_land;

    always @(posedge cclk) begin
        if (clear)
            conf_land <= 8'd0;
        else
            conf_land <= {7'd0, conf_asked} << (conf_write + {2'd0, conf_arrive});
    end

    reg          entry_rst;

    (* keep *) always @(posedge clk)
        entry_rst <= rst_next;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_conf
            wire         entry_clk;
            reg  [7:0]   entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (conf_land[k] | entry_rst),
                .test_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= vector_conf;

            assign conf_queue[k*8 +: 8] = entry;
        end
    endgenerate

    wire [7:0]   conf = conf_queue[conf_read*8 +: 8];

    assign hold = (color_line > 13'd2) ? color_line - 13'd2 : 13'd0;

    // The block row of the hold has a copy of its own from the same next value as front_row, so that the
    // copy can be placed at the search, at the other end of the die.
    reg  [9:0]   hold_row;

    always @(posedge clk) begin
        if (clear)
            hold_row <= 10'd0;
        else if (take_vector & (front_pair == 7'd127) & (front_row[2:0] == 3'd7))
            hold_row <= front_row_after[12:3];
        else
            hold_row <= front_row[12:3];
    end

    assign vector_hold = hold_row;

    // window rows of the pair taken
    reg          s0_valid;
    reg  [6:0]   s0_pair;
    reg  [99:0]  s0_guide;
    reg  [99:0]  s0_color;

    always @(posedge window_clk) begin
        if (clear)
            s0_valid <= 1'b0;
        else
            s0_valid <= take;
    end

    always @(posedge window_clk) begin
        s0_pair <= front_pair;
        s0_guide <= window_rows(guide_raw, window_pick);
        s0_color <= window_rows(color_raw, window_pick);
    end

    // column sums over the five rows: guide, color, guide squared, guide times
    // color; partial products of equal weight are reduced first, and the two
    // wide sums leave in carry-save form
    reg  [51:0]  column_narrow;
    reg  [183:0] column_wide;
    reg  [799:0] square_rows;
    reg  [799:0] cross_rows;
    reg  [799:0] weight_rows;
    reg  [79:0]  reduced;
    reg  [9:0]   guide_value;
    reg  [9:0]   above;
    integer      c;
    integer      w;
    integer      r;

    always @* begin
        for (c = 0; c < 2; c = c + 1) begin
            square_rows = 800'd0;
            cross_rows = 800'd0;
            for (w = 0; w < 10; w = w + 1) begin
                // a square counts each pair of bits once, doubled; rows w and
                // w + 6 do not overlap and share a row
                if (w < 6) begin
                    weight_rows = 800'd0;
                    for (r = 0; r < 5; r = r + 1) begin
                        guide_value = s0_guide[r*20 + c*10 +: 10];
                        above = guide_value >> (w + 1);
                        weight_rows[r*40 +: 40] = ({30'd0, {10{guide_value[w]}} & above} << (2*w + 2)) |
                                                  ({39'd0, guide_value[w]} << (2*w));
                        if (w < 4) begin
                            above = guide_value >> (w + 7);
                            weight_rows[r*40 +: 40] = weight_rows[r*40 +: 40] |
                                                      ({30'd0, {10{guide_value[w + 6]}} & above} << (2*w + 14)) |
                                                      ({39'd0, guide_value[w + 6]} << (2*w + 12));
                        end
                    end
                    reduced = reduce_rows(weight_rows, 5);
                    square_rows[w*80 +: 80] = reduced;
                end
                weight_rows = 800'd0;
                for (r = 0; r < 5; r = r + 1)
                    weight_rows[r*40 +: 40] = {30'd0, {10{s0_color[r*20 + c*10 + w]}} & s0_guide[r*20 + c*10 +: 10]} << w;
                reduced = reduce_rows(weight_rows, 5);
                cross_rows[w*80 +: 80] = reduced;
            end
            column_narrow[c*26 +: 13] = {3'd0, s0_guide[c*10 +: 10]} + {3'd0, s0_guide[20 + c*10 +: 10]} +
                                 {3'd0, s0_guide[40 + c*10 +: 10]} + {3'd0, s0_guide[60 + c*10 +: 10]} +
                                 {3'd0, s0_guide[80 + c*10 +: 10]};
            column_narrow[c*26 + 13 +: 13] = {3'd0, s0_color[c*10 +: 10]} + {3'd0, s0_color[20 + c*10 +: 10]} +
                                      {3'd0, s0_color[40 + c*10 +: 10]} + {3'd0, s0_color[60 + c*10 +: 10]} +
                                      {3'd0, s0_color[80 + c*10 +: 10]};
            reduced = reduce_rows(square_rows, 12);
            column_wide[c*92 +: 46] = {reduced[62:40], reduced[22:0]};
            reduced = reduce_rows(cross_rows, 20);
            column_wide[c*92 + 46 +: 46] = {reduced[62:40], reduced[22:0]};
        end
    end

    // column pairs: the newest in carry-save form, then the right, centre
    // and left pairs of the box in binary
    reg          c_valid;
    reg  [6:0]   c_pair;
    reg  [51:0]  c_narrow;
    reg  [183:0] c_wide;
    reg  [39:0]  c_center_n;
    reg          n_valid;
    reg  [6:0]   n_pair;
    reg  [143:0] n_column_n;
    reg  [39:0]  n_center;
    reg          m_valid;
    reg  [6:0]   m_pair;
    reg  [143:0] m_column;
    reg  [39:0]  m_center_n;
    reg  [143:0] l_column_n;
    wire [143:0] n_column = ~n_column_n;
    wire [143:0] l_column = ~l_column_n;

    always @(posedge column_clk) begin
        if (clear)
            c_valid <= 1'b0;
        else
            c_valid <= s0_valid;
    end

    always @(posedge right_clk) begin
        if (clear)
            n_valid <= 1'b0;
        else
            n_valid <= c_valid;
    end

    always @(posedge centre_clk) begin
        if (clear)
            m_valid <= 1'b0;
        else
            m_valid <= n_valid;
    end

    // plain delay stages alternate in polarity, because the library's flip-flop has only an inverted
    // output and a stage that copied the one before would cost an inverter per bit
    always @(posedge column_clk) begin
        c_pair <= s0_pair;
        c_narrow <= column_narrow;
        c_wide <= column_wide;
    end

    always @(posedge right_clk) begin
        c_center_n <= ~{s0_color[59:40], s0_guide[59:40]};
        n_pair <= c_pair;
        n_column_n <= ~{c_wide[160:138] + c_wide[183:161], c_wide[114:92] + c_wide[137:115], c_narrow[51:26],
                        c_wide[68:46] + c_wide[91:69], c_wide[22:0] + c_wide[45:23], c_narrow[25:0]};
        n_center <= ~c_center_n;
    end

    always @(posedge centre_clk) begin
        m_pair <= n_pair;
        m_column <= ~n_column_n;
        m_center_n <= ~n_center;
    end

    // edge flags in both polarities, one copy per outer column and field, so that none drives more
    // than 26 selects and each select bit is one cell. The first-pair flags lead by a stage, for the
    // left pair's load. The blocks are kept because synthesis merges equal registers.
    wire [5:0]   n_first;
    wire [5:0]   n_inner_left;
    wire [5:0]   m_last;
    wire [5:0]   m_inner_right;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_edge
            reg first_q;
            reg last_q;
            reg inner_left_q;
            reg inner_right_q;

            (* keep *) always @(posedge right_clk)
                first_q <= (c_pair == 7'd0);

            (* keep *) always @(posedge centre_clk)
                last_q <= (n_pair == 7'd127);

            (* keep *) always @(posedge right_clk)
                inner_left_q <= (c_pair != 7'd0);

            (* keep *) always @(posedge centre_clk)
                inner_right_q <= (n_pair != 7'd127);

            assign n_first[k] = first_q;
            assign m_last[k] = last_q;
            assign n_inner_left[k] = inner_left_q;
            assign m_inner_right[k] = inner_right_q;
        end
    endgenerate

    function automatic [71:0] edge_select;
        input [71:0] edge_column;
        input [71:0] column;
        input [2:0]  at_edge;
        input [2:0]  interior;
        begin
            edge_select = (edge_column & {{23{at_edge[2]}}, {23{at_edge[1]}}, {26{at_edge[0]}}}) |
                          (column & {{23{interior[2]}}, {23{interior[1]}}, {26{interior[0]}}});
        end
    endfunction

    // Five-column box sums of both pixels. Columns beyond the stripe edge repeat the edge column. The
    // left pair takes the first column of a line as it loads, so that only the right side of the box
    // sums has a select, because the edge flags into the box sums were among the long paths.
    always @(posedge left_clk)
        l_column_n <= ~{edge_select(n_column[71:0], m_column[143:72], n_first[5:3], n_inner_left[5:3]),
                        edge_select(n_column[71:0], m_column[71:0], n_first[2:0], n_inner_left[2:0])};

    wire [71:0]  left_0 = l_column[71:0];
    wire [71:0]  left_1 = l_column[143:72];
    wire [71:0]  right_0 = edge_select(m_column[143:72], n_column[71:0], m_last[2:0], m_inner_right[2:0]);
    wire [71:0]  right_1 = edge_select(m_column[143:72], n_column[143:72], m_last[5:3], m_inner_right[5:3]);

    // the four columns both pixels share, then the fifth of each
    reg  [159:0] box;
    reg  [79:0]  shared;
    reg  [79:0]  fifth;
    integer      q;

    always @* begin
        for (q = 0; q < 2; q = q + 1) begin
            shared = reduce_rows({640'd0, {27'd0, right_0[q*13 +: 13]}, {27'd0, m_column[72 + q*13 +: 13]},
                                  {27'd0, m_column[q*13 +: 13]}, {27'd0, left_1[q*13 +: 13]}}, 4);
            fifth = reduce_rows({680'd0, {27'd0, left_0[q*13 +: 13]}, shared[79:40], shared[39:0]}, 3);
            box[q*15 +: 15] = fifth[14:0] + fifth[54:40];
            fifth = reduce_rows({680'd0, {27'd0, right_1[q*13 +: 13]}, shared[79:40], shared[39:0]}, 3);
            box[80 + q*15 +: 15] = fifth[14:0] + fifth[54:40];
        end
        for (q = 0; q < 2; q = q + 1) begin
            shared = reduce_rows({640'd0, {17'd0, right_0[26 + q*23 +: 23]}, {17'd0, m_column[98 + q*23 +: 23]},
                                  {17'd0, m_column[26 + q*23 +: 23]}, {17'd0, left_1[26 + q*23 +: 23]}}, 4);
            fifth = reduce_rows({680'd0, {17'd0, left_0[26 + q*23 +: 23]}, shared[79:40], shared[39:0]}, 3);
            box[30 + q*25 +: 25] = fifth[24:0] + fifth[64:40];
            fifth = reduce_rows({680'd0, {17'd0, right_1[26 + q*23 +: 23]}, shared[79:40], shared[39:0]}, 3);
            box[110 + q*25 +: 25] = fifth[24:0] + fifth[64:40];
        end
    end

    reg          b_valid;
    reg  [6:0]   b_pair;
    reg  [159:0] b_box;
    reg  [39:0]  b_center;

    always @(posedge left_clk) begin
        if (clear)
            b_valid <= 1'b0;
        else
            b_valid <= m_valid;
    end

    always @(posedge left_clk) begin
        b_pair <= m_pair;
        b_center <= ~m_center_n;
    end

    always @(posedge box_clk)
        b_box <= box;

    // gain, estimate and confidence blend, one lane per pixel
    localparam DEPTH = 11;

    reg  [DEPTH-1:0]   lane_valid;
    reg  [DEPTH-2:0]   lane_block_end;

    always @(posedge box_clk) begin
        if (clear)
            lane_valid <= {DEPTH{1'b0}};
        else
            lane_valid <= {lane_valid[DEPTH-2:0], b_valid};
    end

    always @(posedge box_clk)
        lane_block_end <= {lane_block_end[DEPTH-3:0], b_pair[1:0] == 2'd3};

    // the block's confidence joins its last pair on the way into the blend
    wire         conf_take = lane_valid[DEPTH-2] & lane_block_end[DEPTH-2];

    assign conf_pop = advance & conf_take;

    wire [19:0]  lane_out;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_lane
            wire [14:0]  box_guide = b_box[k*80 +: 15];
            wire [14:0]  box_color = b_box[k*80 + 15 +: 15];
            wire [24:0]  box_square = b_box[k*80 + 30 +: 25];
            wire [24:0]  box_cross = b_box[k*80 + 55 +: 25];
            wire [9:0]   center = b_center[k*10 +: 10];
            wire [9:0]   pixel = b_center[20 + k*10 +: 10];
            wire         moment_clk;
            wire         log_clk;
            wire         gain_clk;
            wire         blend_clk;
            reg          moment_enable;
            reg          log_enable;
            reg          gain_enable;
            reg          blend_enable;

            (* keep *) always @(posedge clk)
                moment_enable <= pipe_enable_next;

            (* keep *) always @(posedge clk)
                log_enable <= pipe_enable_next;

            (* keep *) always @(posedge clk)
                gain_enable <= pipe_enable_next;

            (* keep *) always @(posedge clk)
                blend_enable <= pipe_enable_next;

            clock_gate u_moment_gate (
                .clk         (clk),
                .enable      (moment_enable),
                .test_enable (scan_enable),
                .gated_clk   (moment_clk)
            );

            clock_gate u_log_gate (
                .clk         (clk),
                .enable      (log_enable),
                .test_enable (scan_enable),
                .gated_clk   (log_clk)
            );

            clock_gate u_gain_gate (
                .clk         (clk),
                .enable      (gain_enable),
                .test_enable (scan_enable),
                .gated_clk   (gain_clk)
            );

            clock_gate u_blend_gate (
                .clk         (clk),
                .enable      (blend_enable),
                .test_enable (scan_enable),
                .gated_clk   (blend_clk)
            );

            // cov - 1 = 25 SIp - SI Sp - 1 in 29 bits (|cov| < 2^28). SI Sp is
            // taken in radix-4 Booth digits of Sp, each row carrying the sign of
            // its negated digit; the sign extensions and the -1 go into one
            // constant
            localparam [28:0] COV_FIX = 29'h0AAAFFFF;

            // var = 25 SII - SI^2 + eps in 28 bits (0 <= var < 2^28). The square
            // rows are complemented in their own bits, with their constant held
            // in the eps register, and rows i and i + 8 share a row because
            // their bits do not overlap.

            wire [17:0]  booth_bits = {2'd0, box_color, 1'b0};
            reg  [799:0] cov_rows;
            reg  [799:0] var_rows;
            reg  [39:0]  booth_low;
            reg  [2:0]   digit;
            reg          one;
            reg          two;
            reg          flip;
            reg  [15:0]  multiple;
            reg  [14:0]  guide_above;
            reg  [14:0]  guide_ones;
            reg  [39:0]  square_row;
            reg  [39:0]  square_mask;
            integer      i;

            always @* begin
                cov_rows = 800'd0;
                var_rows = 800'd0;
                booth_low = 40'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    digit = booth_bits[2*i +: 3];
                    one = digit[1] ^ digit[0];
                    two = (digit == 3'b100) | (digit == 3'b011);
                    // the row holds -digit * SI, negative for a positive digit
                    flip = (one | two) & ~(digit[2] & ~(digit[1] & digit[0]));
                    multiple = one ? {1'b0, box_guide} : two ? {box_guide, 1'b0} : 16'd0;
                    cov_rows[i*40 +: 40] = {23'd0, ~flip, multiple ^ {16{flip}}} << (2*i);
                    booth_low[2*i] = flip;
                end
                cov_rows[8*40 +: 40] = booth_low;
                cov_rows[9*40 +: 40] = {11'd0, box_cross, 4'd0};
                cov_rows[10*40 +: 40] = {12'd0, box_cross, 3'd0};
                cov_rows[11*40 +: 40] = {15'd0, box_cross};
                cov_rows[12*40 +: 40] = {11'd0, COV_FIX};
                for (i = 0; i < 15; i = i + 1) begin
                    guide_above = box_guide >> (i + 1);
                    guide_ones = 15'h7FFF >> (i + 1);
                    square_row = ({25'd0, {15{box_guide[i]}} & guide_above} << (2*i + 2)) | ({39'd0, box_guide[i]} << (2*i));
                    square_mask = ({25'd0, guide_ones} << (2*i + 2)) | (40'd1 << (2*i));
                    var_rows[(i % 8)*40 +: 40] = var_rows[(i % 8)*40 +: 40] | (~square_row & square_mask);
                end
                var_rows[8*40 +: 40] = {11'd0, box_square, 4'd0};
                var_rows[9*40 +: 40] = {12'd0, box_square, 3'd0};
                var_rows[10*40 +: 40] = {15'd0, box_square};
                var_rows[11*40 +: 40] = {12'd0, epsilon};
            end

            wire [79:0]  cov_reduced = reduce_rows(cov_rows, 13);
            wire [79:0]  var_reduced = reduce_rows(var_rows, 12);

            // t - 1 = 25 I - SI - 1
            wire [15:0]  detail = {2'd0, center, 4'd0} + {3'd0, center, 3'd0} + {6'd0, center} + ~{1'b0, box_guide};

            // the rows leave the trees in carry-save form
            reg  [28:0]  l2_cov_sum;
            reg  [28:0]  l2_cov_carry;
            reg  [27:0]  l2_var_sum;
            reg  [27:0]  l2_var_carry;
            reg  [15:0]  l2_detail;
            reg  [14:0]  l2_color_n;
            reg  [9:0]   l2_pixel_n;

            always @(posedge moment_clk) begin
                l2_cov_sum <= cov_reduced[28:0];
                l2_cov_carry <= cov_reduced[68:40];
                l2_var_sum <= var_reduced[27:0];
                l2_var_carry <= var_reduced[67:40];
                l2_detail <= detail;
                l2_color_n <= ~box_color;
                l2_pixel_n <= ~pixel;
            end

            // cov and -cov from the same pair of rows: s + c + 1 and ~s + ~c + 1
            wire [28:0]  cov_up = l2_cov_sum + l2_cov_carry + 29'd1;
            wire [28:0]  cov_down = ~l2_cov_sum + ~l2_cov_carry + 29'd1;

            reg  [27:0]  l3_cov;
            reg          l3_negative;
            reg  [27:0]  l3_var;
            reg  [15:0]  l3_detail_n;
            reg  [14:0]  l3_color;
            reg  [9:0]   l3_pixel;

            always @(posedge moment_clk) begin
                l3_cov <= cov_up[28] ? cov_down[27:0] : cov_up[27:0];
                l3_negative <= cov_up[28];
                l3_var <= l2_var_sum + l2_var_carry;
                l3_detail_n <= ~l2_detail;
                l3_color <= ~l2_color_n;
                l3_pixel <= ~l2_pixel_n;
            end

            wire [16:0]  log_cov;
            wire [16:0]  log_var;
            wire         cov_zero;
            wire         var_zero;

            log2_converter #(
                .WIDTH    (28),
                .INT_BITS (5)
            ) u_log_cov (
                .clk      (log_clk),
                .in_value (l3_cov),
                .out_log  (log_cov),
                .out_zero (cov_zero)
            );

            log2_converter #(
                .WIDTH    (28),
                .INT_BITS (5)
            ) u_log_var (
                .clk      (log_clk),
                .in_value (l3_var),
                .out_log  (log_var),
                .out_zero (var_zero)
            );

            reg  [15:0]  l4_detail;
            reg          l4_negative;
            reg  [14:0]  l4_color_n;
            reg  [9:0]   l4_pixel_n;
            reg  [15:0]  l5_detail_n;
            reg          l5_negative;
            reg  [14:0]  l5_color;
            reg  [9:0]   l5_pixel;

            always @(posedge log_clk) begin
                l4_detail <= ~l3_detail_n;
                l4_negative <= l3_negative;
                l4_color_n <= ~l3_color;
                l4_pixel_n <= ~l3_pixel;
                l5_detail_n <= ~l4_detail;
                l5_negative <= l4_negative;
                l5_color <= ~l4_color_n;
                l5_pixel <= ~l4_pixel_n;
            end

            // the antilog registers its segment, so the ratio enters it straight from the subtract
            wire [17:0]  log_ratio = {1'b0, log_cov} - {1'b0, log_var};

            reg          l6_zero;
            reg  [15:0]  l6_detail;
            reg          l6_negative;
            reg  [14:0]  l6_color_n;
            reg  [9:0]   l6_pixel_n;

            always @(posedge log_clk) begin
                l6_zero <= cov_zero | var_zero;
                l6_detail <= ~l5_detail_n;
                l6_negative <= l5_negative;
                l6_color_n <= ~l5_color;
                l6_pixel_n <= ~l5_pixel;
            end

            wire [9:0]   gain;

            antilog_converter #(
                .IN_WIDTH  (18),
                .Q         (8),
                .OUT_WIDTH (10)
            ) u_gain (
                .clk       (gain_clk),
                .in_log    (log_ratio),
                .out_value (gain)
            );

            // a zero gain clears the detail, and the sign of cov flips it
            reg          l7_zero;
            reg          l7_negative;
            reg  [15:0]  l7_detail_n;
            reg  [14:0]  l7_color;
            reg  [9:0]   l7_pixel;
            reg          l8_plus;
            reg  [15:0]  l8_detail;
            reg  [14:0]  l8_color_n;
            reg  [9:0]   l8_pixel_n;

            always @(posedge gain_clk) begin
                l7_zero <= l6_zero;
                l7_negative <= l6_negative;
                l7_detail_n <= ~l6_detail;
                l7_color <= ~l6_color_n;
                l7_pixel <= ~l6_pixel_n;
                l8_plus <= ~l7_zero & ~l7_negative;
                l8_detail <= l7_zero ? 16'd0 : ~l7_detail_n ^ {16{l7_negative}};
                l8_color_n <= ~l7_color;
                l8_pixel_n <= ~l7_pixel;
            end

            // n + 3200 = a t + 256 Sp + 3200 in 27 bits. The detail register
            // holds t - 1; with the sign of cov folded in, a t is
            // gain (t - 1) + gain, or gain ~(t - 1) for a negative cov. The
            // sign of each detail row is complemented and corrected in the
            // constant.
            localparam [26:0] ESTIMATE_FIX = 27'h6008C80;
            reg  [799:0] estimate_rows;
            reg  [15:0]  gain_row;
            integer      j;

            always @* begin
                estimate_rows = 800'd0;
                for (j = 0; j < 10; j = j + 1) begin
                    gain_row = {16{gain[j]}} & l8_detail;
                    estimate_rows[j*40 +: 40] = {24'd0, ~gain_row[15], gain_row[14:0]} << j;
                end
                estimate_rows[10*40 +: 40] = {30'd0, gain & {10{l8_plus}}};
                estimate_rows[11*40 +: 40] = {17'd0, ~l8_color_n, 8'd0};
                estimate_rows[12*40 +: 40] = {13'd0, ESTIMATE_FIX};
            end

            wire [79:0]  estimate_reduced = reduce_rows(estimate_rows, 13);

            reg  [26:0]  l9_partial_sum;
            reg  [26:0]  l9_partial_carry;
            reg  [9:0]   l9_partial_pixel;
            reg  [26:0]  l9_sum;
            reg  [9:0]   l9_pixel_n;

            always @(posedge blend_clk) begin
                l9_partial_sum <= estimate_reduced[26:0];
                l9_partial_carry <= estimate_reduced[66:40];
                l9_partial_pixel <= ~l8_pixel_n;
                l9_sum <= l9_partial_sum + l9_partial_carry;
                l9_pixel_n <= ~l9_partial_pixel;
            end

            // ((n + 3200) * 5243) >> 25 in 36 bits, 5243 = 4096 + 1024 + 128 - 4 - 1. Only the low
            // 23 bits of n + 3200 are scaled, because from 2^23 on the estimate exceeds 1310 and
            // saturates. A negative sum gives 0.
            localparam [39:0] SCALE_FIX = 40'h0F_FD80_0005;
            wire [22:0]  low = l9_sum[22:0];
            wire [79:0]  scale_reduced = reduce_rows({560'd0, {17'd0, ~low}, {15'd0, ~low, 2'd0}, {10'd0, low, 7'd0},
                                                      {7'd0, low, 10'd0}, {5'd0, low, 12'd0}, SCALE_FIX}, 6);
            wire [35:0]  scaled = scale_reduced[35:0] + scale_reduced[75:40];

            reg          l10_negative;
            reg          l10_over;
            reg  [9:0]   l10_estimate;
            reg  [9:0]   l10_pixel;

            always @(posedge blend_clk) begin
                l10_negative <= l9_sum[26];
                l10_over <= scaled[35] | (l9_sum[25:23] != 3'd0);
                l10_estimate <= scaled[34:25];
                l10_pixel <= ~l9_pixel_n;
            end

            wire [9:0]   estimate_pixel = l10_negative ? 10'd0 : l10_over ? 10'd1023 : l10_estimate;
            wire [10:0]  difference = {1'b0, estimate_pixel} - {1'b0, l10_pixel};

            reg  [10:0]  l11_difference;
            reg  [7:0]   l11_conf;
            reg  [9:0]   l11_pixel_n;

            always @(posedge blend_clk) begin
                l11_difference <= difference;
                l11_conf <= conf;
                l11_pixel_n <= ~l10_pixel;
            end

            // p + ((w (q - p) + 128) >> 8) as (256 p + w (q - p) + 128) >> 8
            localparam [20:0] BLEND_FIX = 21'h1C0480;
            reg  [799:0] blend_rows;
            reg  [10:0]  conf_row;
            integer      n;

            always @* begin
                blend_rows = 800'd0;
                for (n = 0; n < 8; n = n + 1) begin
                    conf_row = {11{l11_conf[n]}} & l11_difference;
                    blend_rows[n*40 +: 40] = {29'd0, ~conf_row[10], conf_row[9:0]} << n;
                end
                blend_rows[8*40 +: 40] = {22'd0, ~l11_pixel_n, 8'd0};
                blend_rows[9*40 +: 40] = {19'd0, BLEND_FIX};
            end

            wire [79:0]  blend_reduced = reduce_rows(blend_rows, 10);
            wire [20:0]  blended = blend_reduced[20:0] + blend_reduced[60:40];
            wire [12:0]  fused = blended[20:8];

            assign lane_out[k*10 +: 10] = fused[12] ? 10'd0 : (fused[11:10] != 2'd0) ? 10'd1023 : fused[9:0];
        end
    endgenerate

    // one pulse per pair, whatever the pipeline does next
    always @(posedge cclk) begin
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= advance & lane_valid[DEPTH-1];
    end

    always @(posedge box_clk)
        out_pixels <= lane_out;

    // the stripe is finished when its last pair has left
    reg  [12:0]  out_line;
    reg  [6:0]   out_pair;

    always @(posedge box_clk) begin
        if (clear) begin
            out_line <= 13'd0;
            out_pair <= 7'd0;
        end else if (lane_valid[DEPTH-1]) begin
            out_pair <= out_pair + 1'b1;
            if (out_pair == 7'd127)
                out_line <= out_line + 1'b1;
        end
    end

    assign finished = (out_line == height) & ~out_valid;

    // Step of the next cycle, decided from the next values of the flags that it reads, so that the
    // pipeline and unpacker gates open on flops. The egress gives its room for the next cycle with and
    // without a push, because its count follows fused_tready.
    assign running_after = ~rst & (stripe_start | (running & ~finished));
    wire         out_valid_after = stripe_enable ? ~clear & advance & lane_valid[DEPTH-1] : out_valid;
    wire         room_after = out_valid_after ? out_room_next[1] : out_room_next[0];
    wire         front_start_next = stripe_enable ? front_start_after : front_start;
    wire [4:0]   color_valid_next = stripe_enable ? color_valid_after : color_next_valid;
    wire [3:0]   guide_valid_next = stripe_enable ? guide_valid_after : guide_next_valid;
    wire         guide_direct_next = stripe_enable ? guide_direct_after : guide_direct_valid;
    wire         color_ready_next = ~color_switch_next | (&(color_valid_next | front_idle_after));
    wire         guide_ready_next = ~guide_switch_next | ((&(guide_valid_next | front_idle_after[3:0])) &
                                                          (guide_direct_next | front_idle_after[4]));
    wire         front_ready_next = ~front_done_after & color_ready_next & guide_ready_next &
                                    (~front_start_next | conf_ready_after);
    assign advance_next = running_after & room_after & (front_ready_next | front_start_next);
    reg          advance_q;
    reg          take_q;

    always @(posedge clk) begin
        if (rst) begin
            advance_q <= 1'b0;
            take_q <= 1'b0;
        end else begin
            advance_q <= advance_next;
            take_q <= advance_next & front_ready_next;
        end
    end

    assign advance = advance_q;
    assign take = take_q;

    // Copies of the step for each unpacker with its column fetch and for the vector requests, each placed
    // near its own loads, and copies of the unpackers' switches for the column fetches, all from the same
    // next values. The OR of each set of next-word flags is formed a cycle ahead as well. The step's
    // copies need no reset, since advance_next is low in reset. The copies are kept, as are the switches
    // in the unpackers, or synthesis merges them.
    (* keep *) always @(posedge clk)
        take_color <= advance_next & front_ready_next;

    (* keep *) always @(posedge clk)
        take_guide <= advance_next & front_ready_next;

    (* keep *) always @(posedge clk)
        take_vector <= advance_next & front_ready_next;

    (* keep *) always @(posedge clk)
        color_switch_fetch <= color_switch_next;

    (* keep *) always @(posedge clk)
        guide_switch_fetch <= guide_switch_next;

    always @(posedge clk)
        color_held <= |color_valid_next;

    always @(posedge clk)
        guide_held <= (|guide_valid_next) | guide_direct_next;

endmodule
