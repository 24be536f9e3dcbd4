module bilinear_warp (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,
    input  wire          stripe_start,
    input  wire [7:0]    height32,

    input  wire [12:0]   mono_lines,
    input  wire [9:0]    vector_rows,
    output reg           vector_request,
    output reg  [4:0]    vector_bx,
    output reg  [9:0]    vector_by,
    input  wire          vector_grant,
    input  wire [9:0]    vector_qx,
    input  wire [6:0]    vector_qy,

    // 0 even, 1 odd mono macro
    output reg  [1:0]    read_request,
    output wire [15:0]   read_addr,
    input  wire [1:0]    read_grant,
    input  wire [511:0]  read_data,

    output wire          guide_request,
    output reg           guide_odd,
    output wire [7:0]    guide_addr,
    output wire [127:0]  guide_data_inverted,
    input  wire          guide_grant,
    input  wire [17:0]   filter_progress,
    output reg  [17:0]   guide_progress,

    output wire [12:0]   hold
);

    wire         wclk;
    reg          running;
    wire         finished;

    always @(posedge clk) begin
        if (rst)
            running <= 1'b0;
        else if (stripe_start)
            running <= 1'b1;
        else if (finished)
            running <= 1'b0;
    end

    // the stripe's own enable; the gates below and the line packer's take it into their enables instead
    // of gating wclk again, so that no register sits behind two gates (a nested gate set the deepest
    // branch of the clock tree, which the tree builder then matched with delay buffers ahead of every
    // other register)
    wire         warp_enable = running | stripe_start | rst;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (warp_enable),
        .test_enable (scan_enable),
        .gated_clk   (wclk)
    );

    wire         clear = rst | stripe_start;
    reg  [12:0]  height;
    reg  [12:0]  last_line;

    // the stripe height is stable from the cycle after the stripe start
    always @(posedge clk) begin
        height <= {height32, 5'd0};
        last_line <= {height32, 5'd0} - 1'b1;
    end

    // block sequence and vector reads
    reg  [12:0]  seq_line;
    reg  [4:0]   seq_block;
    reg          seq_done;
    reg  [4:0]   seq_slot;
    reg  [1:0]   ahead;
    reg          answer_pending;
    reg          response;
    reg  [4:0]   response_block;
    reg          response_line_odd;
    reg  [4:0]   response_slot;
    wire         take_block;

    reg  [13:0]  rows_needed;

    // The input lines that the line needs are registered. The line moves only with an issue, which sets
    // the vector request and so holds off the next issue for a cycle, so the register is current
    // whenever an issue can be taken. In the cycle after the clear nothing is ready.
    always @(posedge wclk) begin
        if (clear)
            rows_needed <= 14'h3FFF;
        else if ({1'b0, seq_line} + 14'd13 > {1'b0, height})
            rows_needed <= {1'b0, height};
        else
            rows_needed <= {1'b0, seq_line} + 14'd13;
    end

    wire         line_ready = ({1'b0, mono_lines} >= rows_needed) & (vector_rows > seq_line[12:3]);
    wire         issue = ~seq_done & ~vector_request & (ahead < 2'd3) &
                         ((seq_block != 5'd0) | line_ready);
    wire         granted = vector_request & vector_grant;

    always @(posedge wclk) begin
        if (clear) begin
            seq_line <= 13'd0;
            seq_block <= 5'd0;
            seq_done <= 1'b0;
            seq_slot <= 5'd0;
            vector_request <= 1'b0;
            answer_pending <= 1'b0;
            response <= 1'b0;
            ahead <= 2'd0;
        end else begin
            answer_pending <= granted;
            response <= answer_pending;
            ahead <= ahead + {1'b0, issue} - {1'b0, take_block};
            if (issue) begin
                vector_request <= 1'b1;
                vector_bx <= seq_block;
                vector_by <= seq_line[12:3];
                seq_block <= seq_block + 1'b1;
                if (seq_block == 5'd31) begin
                    seq_line <= seq_line + 1'b1;
                    if (seq_line[0])
                        seq_slot <= (seq_slot == 5'd23) ? 5'd0 : seq_slot + 1'b1;
                    if (seq_line == last_line)
                        seq_done <= 1'b1;
                end
            end else if (granted) begin
                vector_request <= 1'b0;
            end
        end
    end

    // the request holds the block it was issued for until granted, with the
    // rows the stripe has above and below its line
    reg          request_line_odd;
    reg  [4:0]   request_slot;
    reg  [3:0]   request_up;
    reg  [3:0]   request_down;
    reg  [3:0]   response_up;
    reg  [3:0]   response_down;
    wire [12:0]  rows_below = last_line - seq_line;

    always @(posedge wclk) begin
        if (issue) begin
            request_line_odd <= seq_line[0];
            request_slot <= seq_slot;
            request_up <= (seq_line > 13'd12) ? 4'd12 : seq_line[3:0];
            request_down <= (rows_below > 13'd12) ? 4'd12 : rows_below[3:0];
        end
        if (granted) begin
            response_block <= vector_bx;
            response_line_odd <= request_line_odd;
            response_slot <= request_slot;
            response_up <= request_up;
            response_down <= request_down;
        end
    end

    // the vector as it arrives
    reg          d_valid;
    reg  [9:0]   d_qx;
    reg  [6:0]   d_qy;
    reg  [4:0]   d_block;
    reg          d_line_odd;
    reg  [4:0]   d_slot;
    reg  [3:0]   d_up;
    reg  [3:0]   d_down;
    wire         d_move;

    always @(posedge wclk) begin
        if (clear)
            d_valid <= 1'b0;
        else if (response)
            d_valid <= 1'b1;
        else if (d_move)
            d_valid <= 1'b0;
    end

    wire         vector_clk;

    clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (warp_enable & (response | rst)),
        .test_enable (scan_enable),
        .gated_clk   (vector_clk)
    );

    always @(posedge vector_clk) begin
        d_qx <= vector_qx;
        d_qy <= vector_qy;
        d_block <= response_block;
        d_line_odd <= response_line_odd;
        d_slot <= response_slot;
        d_up <= response_up;
        d_down <= response_down;
    end

    // stage one: column span and clamped row offsets
    reg          a_valid;
    reg  [7:0]   a_start;
    reg  [4:0]   a_overhang;
    reg  [1:0]   a_fx;
    reg  [1:0]   a_fy;
    reg  [4:0]   a_row_top;
    reg  [4:0]   a_row_bottom;
    reg          a_line_odd;
    reg  [4:0]   a_slot;
    wire         a_move;

    wire [9:0]   column = {2'd0, d_block, 3'd0} + {{2{d_qx[9]}}, d_qx[9:2]};
    wire         column_low = column[9];
    wire         column_high = ~column[9] & (column > 10'd247);
    wire [7:0]   start = column_low ? 8'd0 : column_high ? 8'd247 : column[7:0];
    wire [9:0]   overhang_full = column - {2'd0, start};
    wire [4:0]   overhang = column_low ? ((overhang_full < 10'h3f8) ? 5'h18 : overhang_full[4:0]) :
                        column_high ? ((overhang_full > 10'd8) ? 5'd8 : overhang_full[4:0]) : 5'd0;

    // rows outside the stripe are replaced by its first or last row
    wire signed [5:0] row_shift = {d_qy[6], d_qy[6:2]};
    wire signed [5:0] row_shift_next = row_shift + 6'sd1;
    wire signed [5:0] room_up = {2'b00, d_up};
    wire signed [5:0] room_down = {2'b00, d_down};
    wire signed [5:0] row_top = (row_shift < -room_up) ? -room_up :
                                (row_shift > room_down) ? room_down : row_shift;
    wire signed [5:0] row_bottom = (row_shift_next < -room_up) ? -room_up :
                                   (row_shift_next > room_down) ? room_down : row_shift_next;

    assign d_move = d_valid & (~a_valid | a_move);

    always @(posedge wclk) begin
        if (clear)
            a_valid <= 1'b0;
        else if (d_move)
            a_valid <= 1'b1;
        else if (a_move)
            a_valid <= 1'b0;
    end

    wire         span_stage_clk;

    clock_gate u_span_stage_gate (
        .clk         (clk),
        .enable      (warp_enable & (d_move | rst)),
        .test_enable (scan_enable),
        .gated_clk   (span_stage_clk)
    );

    always @(posedge span_stage_clk) begin
        a_start <= start;
        a_overhang <= overhang;
        a_fx <= d_qx[1:0];
        a_fy <= d_qy[1:0];
        a_row_top <= row_top[4:0];
        a_row_bottom <= row_bottom[4:0];
        a_line_odd <= d_line_odd;
        a_slot <= d_slot;
    end

    // stage two: ring addresses of both rows
    reg          b_valid;
    reg  [4:0]   b_overhang;
    reg  [1:0]   b_fx;
    reg  [1:0]   b_fy;
    reg  [7:0]   b_offset;
    reg          b_straddle;
    reg          b_top_odd;
    reg          b_same_row;
    reg  [7:0]   b_even_addr;
    reg  [7:0]   b_odd_addr;
    reg          b_even_used;
    reg          b_odd_used;
    wire         b_move;

    wire [11:0]  start_bit = {1'b0, a_start, 3'd0} + {3'd0, a_start, 1'b0};
    wire [5:0]   top_half = {a_row_top[4], a_row_top} + {5'd0, a_line_odd};
    wire [5:0]   bottom_half = {a_row_bottom[4], a_row_bottom} + {5'd0, a_line_odd};
    wire [5:0]   top_sum = {1'b0, a_slot} + {top_half[5], top_half[5:1]};
    wire [5:0]   bottom_sum = {1'b0, a_slot} + {bottom_half[5], bottom_half[5:1]};
    wire [4:0]   top_slot = top_sum[5] ? top_sum[4:0] + 5'd24 :
                            (top_sum[4:0] >= 5'd24) ? top_sum[4:0] - 5'd24 : top_sum[4:0];
    wire [4:0]   bottom_slot = bottom_sum[5] ? bottom_sum[4:0] + 5'd24 :
                               (bottom_sum[4:0] >= 5'd24) ? bottom_sum[4:0] - 5'd24 : bottom_sum[4:0];
    wire         top_odd = a_line_odd ^ a_row_top[0];
    wire         same_row = (a_row_top == a_row_bottom);
    wire [4:0]   even_slot = top_odd ? bottom_slot : top_slot;
    wire [4:0]   odd_slot = top_odd ? top_slot : bottom_slot;
    wire [7:0]   even_addr = {even_slot, 3'd0} + {2'd0, even_slot, 1'b0} + {4'd0, start_bit[11:8]};
    wire [7:0]   odd_addr = {odd_slot, 3'd0} + {2'd0, odd_slot, 1'b0} + {4'd0, start_bit[11:8]};

    assign a_move = a_valid & (~b_valid | b_move);

    always @(posedge wclk) begin
        if (clear)
            b_valid <= 1'b0;
        else if (a_move)
            b_valid <= 1'b1;
        else if (b_move)
            b_valid <= 1'b0;
    end

    wire         address_stage_clk;

    clock_gate u_address_stage_gate (
        .clk         (clk),
        .enable      (warp_enable & (a_move | rst)),
        .test_enable (scan_enable),
        .gated_clk   (address_stage_clk)
    );

    always @(posedge address_stage_clk) begin
        b_overhang <= a_overhang;
        b_fx <= a_fx;
        b_fy <= a_fy;
        b_offset <= start_bit[7:0];
        b_straddle <= (start_bit[7:0] >= 8'd167);
        b_top_odd <= top_odd;
        b_same_row <= same_row;
        b_even_addr <= even_addr;
        b_odd_addr <= odd_addr;
        b_even_used <= ~top_odd | ~same_row;
        b_odd_used <= top_odd | ~same_row;
    end


    // span slots between fetch and datapath, filled in block order
    localparam SLOTS = 4;

    reg  [2:0]   slot_count;
    reg  [1:0]   slot_write;
    reg  [1:0]   slot_read;
    wire [SLOTS*180-1:0] span_bits;
    wire [SLOTS*11-1:0]  info_bits;
    wire         slot_pop;

    wire         queue_room;
    assign b_move = b_valid & (slot_count < SLOTS) & queue_room;
    assign take_block = b_move;

    genvar n;
    generate
        for (n = 0; n < SLOTS; n = n + 1) begin : g_info
            wire info_clk;

            clock_gate u_info_gate (
                .clk         (clk),
                .enable      (warp_enable & ((b_move & (slot_write == n)) | rst)),
                .test_enable (scan_enable),
                .gated_clk   (info_clk)
            );

            reg  [10:0] info;

            always @(posedge info_clk)
                info <= {b_overhang, b_fx, b_fy, b_top_odd, b_same_row};

            assign info_bits[n*11 +: 11] = info;
        end
    endgenerate

    reg  [511:0] cache;
    reg  [1:0]   arrive_1;
    reg  [1:0]   arrive_2;
    reg  [1:0]   arrive_high_1;
    reg  [1:0]   arrive_high_2;
    reg  [3:0]   arrive_slot_1;
    reg  [3:0]   arrive_slot_2;
    reg  [15:0]  arrive_offset_1;
    reg  [15:0]  arrive_offset_2;
    reg  [15:0]  request_addr;

    assign read_addr = request_addr;

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_macro

            // word reads as queued operations: 0 fills the kept word, 1 reads
            // the high word and extracts, 2 extracts from the kept word
            reg  [7:0]   queue_addr [0:3];
            reg  [1:0]   queue_kind [0:3];
            reg  [1:0]   queue_slot [0:3];
            reg  [7:0]   queue_offset [0:3];
            reg  [2:0]   queue_count;
            reg  [1:0]   queue_head;
            reg  [1:0]   queue_tail;
            reg  [7:0]   predicted_tag;
            reg          predicted_valid;
            reg  [SLOTS-1:0] ready;
            reg          pending_high;
            reg  [1:0]   pending_slot;
            reg  [7:0]   pending_offset;

            wire [7:0]   low_addr = (m == 0) ? b_even_addr : b_odd_addr;
            wire         used = (m == 0) ? b_even_used : b_odd_used;
            wire         hit = predicted_valid & (predicted_tag == low_addr);
            wire         fill = used & ~hit;
            wire         high = used & b_straddle;
            wire [1:0]   pushes = {1'b0, fill} + {1'b0, used};

            // operations of the accepted block, in order
            wire [1:0]   head = queue_head;
            wire [1:0]   head_kind = queue_kind[head];
            wire         head_valid = (queue_count != 3'd0);
            wire         head_read = head_valid & (head_kind != 2'd2);
            wire         idle = ~(|arrive_1[m]) & ~(|arrive_2[m]) & ~read_request[m];
            wire         head_extract = head_valid & (head_kind == 2'd2) & idle;
            wire         grant = read_request[m] & read_grant[m];
            wire         load_request = head_read & (~read_request[m] | grant);
            wire         pop = load_request | head_extract;
            wire [1:0]   tail = queue_tail;
            wire         queue_clk;

            // each macro's queue and read registers have their own gate on the stripe's enable
            clock_gate u_queue_gate (
                .clk         (clk),
                .enable      (warp_enable),
                .test_enable (scan_enable),
                .gated_clk   (queue_clk)
            );

            always @(posedge queue_clk) begin
                if (clear) begin
                    queue_count <= 3'd0;
                    queue_head <= 2'd0;
                    queue_tail <= 2'd0;
                    predicted_valid <= 1'b0;
                end else begin
                    queue_count <= queue_count + (b_move ? {1'b0, pushes} : 3'd0) - {2'd0, pop};
                    if (pop)
                        queue_head <= head + 1'b1;
                    if (b_move)
                        queue_tail <= tail + pushes;
                    if (b_move & used)
                        predicted_valid <= 1'b1;
                end
            end

            always @(posedge queue_clk) begin
                if (b_move & used) begin
                    predicted_tag <= high ? low_addr + 8'd1 : low_addr;
                    if (fill) begin
                        queue_kind[tail] <= 2'd0;
                        queue_addr[tail] <= low_addr;
                        queue_slot[tail] <= slot_write;
                        queue_offset[tail] <= b_offset;
                        queue_kind[tail + 2'd1] <= high ? 2'd1 : 2'd2;
                        queue_addr[tail + 2'd1] <= low_addr + 8'd1;
                        queue_slot[tail + 2'd1] <= slot_write;
                        queue_offset[tail + 2'd1] <= b_offset;
                    end else begin
                        queue_kind[tail] <= high ? 2'd1 : 2'd2;
                        queue_addr[tail] <= low_addr + 8'd1;
                        queue_slot[tail] <= slot_write;
                        queue_offset[tail] <= b_offset;
                    end
                end
            end

            // one read in the request register at a time, granted in order
            always @(posedge queue_clk) begin
                if (clear)
                    read_request[m] <= 1'b0;
                else if (load_request)
                    read_request[m] <= 1'b1;
                else if (grant)
                    read_request[m] <= 1'b0;
            end

            always @(posedge queue_clk) begin
                if (load_request) begin
                    request_addr[m*8 +: 8] <= queue_addr[head];
                    pending_high <= (head_kind == 2'd1);
                    pending_slot <= queue_slot[head];
                    pending_offset <= queue_offset[head];
                end
            end

            always @(posedge queue_clk) begin
                if (clear) begin
                    arrive_1[m] <= 1'b0;
                    arrive_2[m] <= 1'b0;
                end else begin
                    arrive_1[m] <= grant;
                    arrive_2[m] <= arrive_1[m];
                end
            end

            always @(posedge queue_clk) begin
                arrive_high_1[m] <= pending_high;
                arrive_high_2[m] <= arrive_high_1[m];
                arrive_slot_1[m*2 +: 2] <= pending_slot;
                arrive_slot_2[m*2 +: 2] <= arrive_slot_1[m*2 +: 2];
                arrive_offset_1[m*8 +: 8] <= pending_offset;
                arrive_offset_2[m*8 +: 8] <= arrive_offset_1[m*8 +: 8];
            end

            wire         cache_clk;

            clock_gate u_cache_gate (
                .clk         (clk),
                .enable      (warp_enable & (arrive_2[m] | rst)),
                .test_enable (scan_enable),
                .gated_clk   (cache_clk)
            );

            always @(posedge cache_clk)
                cache[m*256 +: 256] <= read_data[m*256 +: 256];

            // nine pixels of the block from the kept word and the new one
            wire         extract_high = arrive_2[m] & arrive_high_2[m];
            wire         extract = extract_high | head_extract;
            wire [1:0]   extract_slot = extract_high ? arrive_slot_2[m*2 +: 2] : queue_slot[head];
            // The word offset travels with the queue entry and the read. It is taken a cycle ahead, from the
            // read then in its first stage or the entry that will head the queue, so that the shifter
            // selects leave a register.
            wire [1:0]   head_after = pop ? head + 2'd1 : head;
            wire         head_written = b_move & used & ((head_after == tail) | (fill & (head_after == tail + 2'd1)));
            reg  [7:0]   extract_offset;

            always @(posedge wclk)
                extract_offset <= (arrive_1[m] & arrive_high_1[m]) ? arrive_offset_1[m*8 +: 8]
                                  : head_written ? b_offset : queue_offset[head_after];
            wire [511:0] window = {read_data[m*256 +: 256], cache[m*256 +: 256]};
            wire [345:0] shift_128 = extract_offset[7] ? window[473:128] : window[345:0];
            wire [217:0] shift_64 = extract_offset[6] ? shift_128[281:64] : shift_128[217:0];
            wire [153:0] shift_32 = extract_offset[5] ? shift_64[185:32] : shift_64[153:0];
            wire [121:0] shift_16 = extract_offset[4] ? shift_32[137:16] : shift_32[121:0];
            wire [105:0] shift_8 = extract_offset[3] ? shift_16[113:8] : shift_16[105:0];
            wire [97:0]  shift_4 = extract_offset[2] ? shift_8[101:4] : shift_8[97:0];
            wire [89:0]  span = extract_offset[1] ? shift_4[91:2] : shift_4[89:0];

            for (n = 0; n < SLOTS; n = n + 1) begin : g_span
                wire span_clk;

                clock_gate u_span_gate (
                    .clk         (clk),
                    .enable      (warp_enable & ((extract & (extract_slot == n)) | rst)),
                    .test_enable (scan_enable),
                    .gated_clk   (span_clk)
                );

                reg  [89:0] value;

                always @(posedge span_clk)
                    value <= span;

                assign span_bits[(n*2 + m)*90 +: 90] = value;
            end

            always @(posedge queue_clk) begin
                if (clear)
                    ready <= {SLOTS{1'b0}};
                else
                    ready <= (ready & ~({{(SLOTS-1){1'b0}}, slot_pop} << slot_read)) |
                             ({{(SLOTS-1){1'b0}}, extract} << extract_slot) |
                             ({{(SLOTS-1){1'b0}}, b_move & ~used} << slot_write);
            end

        end
    endgenerate

    assign queue_room = (g_macro[0].queue_count <= 3'd2) & (g_macro[1].queue_count <= 3'd2);

    always @(posedge wclk) begin
        if (clear) begin
            slot_count <= 3'd0;
            slot_write <= 2'd0;
            slot_read <= 2'd0;
        end else begin
            slot_count <= slot_count + {2'd0, b_move} - {2'd0, slot_pop};
            if (b_move)
                slot_write <= slot_write + 1'b1;
            if (slot_pop)
                slot_read <= slot_read + 1'b1;
        end
    end

    // datapath: two guide pixels per cycle, four cycles per block
    reg  [1:0]   step;
    reg  [12:0]  out_line;
    reg  [4:0]   out_block;
    reg  [2:0]   out_slot;
    wire         advance;

    wire [179:0] head_span = span_bits[slot_read*180 +: 180];
    wire [10:0]  head_info = info_bits[slot_read*11 +: 11];
    wire [4:0]   head_overhang = head_info[10:6];
    wire         head_top_odd = head_info[1];
    wire         head_same_row = head_info[0];
    wire         head_bottom_odd = head_same_row ? head_top_odd : ~head_top_odd;
    wire [89:0]  span_even = head_span[89:0];
    wire [89:0]  span_odd = head_span[179:90];
    wire         head_valid = (slot_count != 3'd0) & g_macro[0].ready[slot_read] & g_macro[1].ready[slot_read];

    assign slot_pop = advance & head_valid & (step == 2'd3);

    // source column of each of the three pixels, clamped to the span
    wire [5:0]   column_0 = {2'd0, step, 1'b0} + {head_overhang[4], head_overhang};
    wire [5:0]   column_1 = column_0 + 6'd1;
    wire [5:0]   column_2 = column_0 + 6'd2;
    wire [3:0]   index_0 = column_0[5] ? 4'd0 : (column_0 > 6'd8) ? 4'd8 : column_0[3:0];
    wire [3:0]   index_1 = column_1[5] ? 4'd0 : (column_1 > 6'd8) ? 4'd8 : column_1[3:0];
    wire [3:0]   index_2 = column_2[5] ? 4'd0 : (column_2 > 6'd8) ? 4'd8 : column_2[3:0];

    reg          p_valid;
    reg  [9:0]   p_top_0;
    reg  [9:0]   p_top_1;
    reg  [9:0]   p_top_2;
    reg  [9:0]   p_bottom_0;
    reg  [9:0]   p_bottom_1;
    reg  [9:0]   p_bottom_2;
    reg  [1:0]   p_fx;
    reg  [1:0]   p_fy;
    reg  [6:0]   p_pair;
    reg          p_line_odd;
    reg  [2:0]   p_slot;

    // the pixel pipeline steps on its own gated clock
    wire         dclk;

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (warp_enable & (advance | clear)),
        .test_enable (scan_enable),
        .gated_clk   (dclk)
    );

    // the pixels of this step, picked straight from the head slot, which
    // holds still until its fourth step has been taken. Each macro's pixels
    // are picked first and then assigned to the top and bottom rows.
    wire [9:0]   even_0 = span_even[index_0*10 +: 10];
    wire [9:0]   even_1 = span_even[index_1*10 +: 10];
    wire [9:0]   even_2 = span_even[index_2*10 +: 10];
    wire [9:0]   odd_0 = span_odd[index_0*10 +: 10];
    wire [9:0]   odd_1 = span_odd[index_1*10 +: 10];
    wire [9:0]   odd_2 = span_odd[index_2*10 +: 10];

    always @(posedge dclk) begin
        if (clear) begin
            p_valid <= 1'b0;
            step <= 2'd0;
            out_line <= 13'd0;
            out_block <= 5'd0;
            out_slot <= 3'd0;
        end else begin
            p_valid <= head_valid;
            if (head_valid) begin
                step <= step + 1'b1;
                if (step == 2'd3) begin
                    out_block <= out_block + 1'b1;
                    if (out_block == 5'd31) begin
                        out_line <= out_line + 1'b1;
                        if (out_line[0])
                            out_slot <= (out_slot == 3'd5) ? 3'd0 : out_slot + 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge dclk) begin
        p_top_0 <= head_top_odd ? odd_0 : even_0;
        p_top_1 <= head_top_odd ? odd_1 : even_1;
        p_top_2 <= head_top_odd ? odd_2 : even_2;
        p_bottom_0 <= head_bottom_odd ? odd_0 : even_0;
        p_bottom_1 <= head_bottom_odd ? odd_1 : even_1;
        p_bottom_2 <= head_bottom_odd ? odd_2 : even_2;
        p_fx <= head_info[5:4];
        p_fy <= head_info[3:2];
        p_pair <= {out_block, step};
        p_line_odd <= out_line[0];
        p_slot <= out_slot;
    end

    // (4 - w) a + w b with w in 0..3, as four quarters that each take a or b
    function automatic [11:0] tap;
        input [9:0] left;
        input [9:0] right;
        input [1:0] weight;
        begin
            tap = {2'd0, left} + {2'd0, (weight != 2'd0) ? right : left} + {2'd0, weight[1] ? right : left} +
                  {2'd0, (weight == 2'd3) ? right : left};
        end
    endfunction

    // the rounding constant joins the sum, and the largest total (16 * 1023 + 8) fits 14 bits
    function automatic [13:0] blend;
        input [11:0] top;
        input [11:0] bottom;
        input [1:0]  weight;
        begin
            blend = {2'd0, top} + {2'd0, (weight != 2'd0) ? bottom : top} + {2'd0, weight[1] ? bottom : top} +
                    {2'd0, (weight == 2'd3) ? bottom : top} + 14'd8;
        end
    endfunction

    // horizontal weights
    wire [11:0]  top_0;
    wire [11:0]  top_1;
    wire [11:0]  bottom_0;
    wire [11:0]  bottom_1;

    assign top_0 = tap(p_top_0, p_top_1, p_fx);
    assign top_1 = tap(p_top_1, p_top_2, p_fx);
    assign bottom_0 = tap(p_bottom_0, p_bottom_1, p_fx);
    assign bottom_1 = tap(p_bottom_1, p_bottom_2, p_fx);

    reg          h_valid;
    reg  [11:0]  h_top_0;
    reg  [11:0]  h_top_1;
    reg  [11:0]  h_bottom_0;
    reg  [11:0]  h_bottom_1;
    reg  [1:0]   h_fy;
    reg  [6:0]   h_pair;
    reg          h_line_odd;
    reg  [2:0]   h_slot;

    always @(posedge dclk) begin
        if (clear)
            h_valid <= 1'b0;
        else
            h_valid <= p_valid;
    end

    always @(posedge dclk) begin
        h_top_0 <= top_0;
        h_top_1 <= top_1;
        h_bottom_0 <= bottom_0;
        h_bottom_1 <= bottom_1;
        h_fy <= p_fy;
        h_pair <= p_pair;
        h_line_odd <= p_line_odd;
        h_slot <= p_slot;
    end

    // vertical weights and rounding
    wire [13:0]  total_0;
    wire [13:0]  total_1;

    assign total_0 = blend(h_top_0, h_bottom_0, h_fy);
    assign total_1 = blend(h_top_1, h_bottom_1, h_fy);

    reg          g_valid;
    reg  [19:0]  g_pixels;
    reg  [4:0]   g_pair;
    reg          g_line_odd;
    reg  [2:0]   g_slot;

    always @(posedge dclk) begin
        if (clear)
            g_valid <= 1'b0;
        else
            g_valid <= h_valid;
    end

    always @(posedge dclk) begin
        g_pixels <= {total_1[13:4], total_0[13:4]};
        g_pair <= h_pair[4:0];
        g_line_odd <= h_line_odd;
        g_slot <= h_slot;
    end

    // guide lines into the filter macros
    wire         word_end = (g_pair == 5'd6) | (g_pair == 5'd12) | (g_pair == 5'd19) |
                            (g_pair == 5'd25) | (g_pair == 5'd31);
    wire         guide_valid;
    wire [4:0]   guide_index;
    wire [127:0] guide_word;
    reg  [6:0]   guide_base;
    wire [17:0]  guide_limit = {1'b0, height32, 9'd0} + {3'd0, height32, 7'd0};
    reg  [17:0]  guide_threshold;
    reg          guide_early;

    // guide_threshold follows guide_progress - 200, so that the filter's progress meets a bare compare on
    // the request and grant path
    wire         permitted = guide_early | (filter_progress > guide_threshold);

    assign advance = ~(g_valid & word_end & guide_valid & ~guide_grant);

    line_packer #(
        .WORD       (128),
        .STEP       (20),
        .GRAIN      (4),
        .GRAIN_LOG  (2),
        .POS        (7),
        .INDEX      (5),
        .LINE_WORDS (20)
    ) u_packer (
        .clk         (wclk),
        .gate_clk    (clk),
        .gate_enable (warp_enable),
        .rst         (rst),
        .scan_enable (scan_enable),
        .push        (advance & g_valid),
        .data        (g_pixels),
        .taken       (guide_grant),
        .word_valid  (guide_valid),
        .word        (guide_word),
        .word_index  (guide_index)
    );

    always @(posedge wclk) begin
        if (advance & g_valid & word_end) begin
            guide_base <= {g_slot, 4'd0} + {2'd0, g_slot, 2'd0};
            guide_odd <= g_line_odd;
        end
    end

    // the guide macros keep the complement of each word
    assign guide_data_inverted = ~guide_word;
    assign guide_request = guide_valid & permitted;
    assign guide_addr = {1'b0, guide_base} + {3'd0, guide_index};

    always @(posedge wclk) begin
        if (clear) begin
            guide_progress <= 18'd0;
            guide_threshold <= 18'd0 - 18'd200;
            guide_early <= 1'b1;
        end else if (guide_request & guide_grant) begin
            guide_progress <= guide_progress + 1'b1;
            guide_threshold <= guide_threshold + 1'b1;
            guide_early <= guide_progress < 18'd239;
        end
    end

    assign finished = (guide_progress == guide_limit);

    assign hold = (seq_line > 13'd13) ? seq_line - 13'd13 : 13'd0;

endmodule
