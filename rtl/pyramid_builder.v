module pyramid_builder (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,
    input  wire          clear,

    // index 0 mono, 1 color
    input  wire [1:0]    beat_valid,
    input  wire [39:0]   beat_pixels,
    input  wire [13:0]   beat_index,
    input  wire [3:0]    beat_phase,

    // per image: the beat after this one, then this one again
    input  wire [27:0]   next_beat,
    input  wire [7:0]    next_phase,
    output wire [3:0]    stall,

    output wire [1:0]    half_write_request,
    output wire [15:0]   half_write_addr,
    output wire [255:0]  half_write_data_inverted,
    input  wire [1:0]    half_write_grant,
    output wire [1:0]    half_read_request,
    output wire [15:0]   half_read_addr,
    input  wire [1:0]    half_read_grant,
    input  wire [255:0]  half_read_data,

    output wire [1:0]    quarter_write_request,
    output wire [15:0]   quarter_write_addr,
    output wire [127:0]  quarter_write_data_inverted,
    input  wire [1:0]    quarter_write_grant,
    output wire [1:0]    quarter_read_request,
    output wire [15:0]   quarter_read_addr,
    input  wire [1:0]    quarter_read_grant,
    input  wire [127:0]  quarter_read_data,

    output wire [23:0]   half_lines,
    output wire [21:0]   quarter_lines
);

    function automatic half_end;
        input [6:0] index;
        begin
            half_end = (index == 7'd12) | (index == 7'd25) | (index == 7'd38) | (index == 7'd51) |
                       (index == 7'd63) | (index == 7'd76) | (index == 7'd89) | (index == 7'd102) |
                       (index == 7'd115) | (index == 7'd127);
        end
    endfunction

    function automatic half_switch_at;
        input [6:0] index;
        begin
            half_switch_at = (index == 7'd0) | (index == 7'd12) | (index == 7'd25) | (index == 7'd38) |
                             (index == 7'd51) | (index == 7'd64) | (index == 7'd76) | (index == 7'd89) |
                             (index == 7'd102) | (index == 7'd115);
        end
    endfunction

    function automatic quarter_end;
        input [6:0] index;
        begin
            quarter_end = (index == 7'd13) | (index == 7'd25) | (index == 7'd39) | (index == 7'd51) |
                          (index == 7'd63) | (index == 7'd77) | (index == 7'd89) | (index == 7'd103) |
                          (index == 7'd115) | (index == 7'd127);
        end
    endfunction

    function automatic quarter_switch_at;
        input [6:0] index;
        begin
            quarter_switch_at = (index == 7'd1) | (index == 7'd13) | (index == 7'd25) | (index == 7'd39) |
                                (index == 7'd51) | (index == 7'd65) | (index == 7'd77) | (index == 7'd89) |
                                (index == 7'd103) | (index == 7'd115);
        end
    endfunction

    genvar img;

    generate
        for (img = 0; img < 2; img = img + 1) begin : g_image

            wire         a_valid = beat_valid[img];
            wire [9:0]   f0 = beat_pixels[img*20 +: 10];
            wire [9:0]   f1 = beat_pixels[img*20+10 +: 10];
            wire [6:0]   a_beat = beat_index[img*7 +: 7];
            wire [1:0]   a_phase = beat_phase[img*2 +: 2];

            // half level: even lines leave the horizontal average in the slot,
            // odd lines read it back and complete the vertical average
            wire [10:0]  pair_sum = {1'b0, f0} + {1'b0, f1} + 11'd1;
            wire [9:0]   half_partial;
            wire         half_switch;
            reg  [127:0] half_next;
            reg          half_next_valid;

            line_unpacker #(
                .WORD      (128),
                .STEP      (10),
                .GRAIN     (2),
                .GRAIN_LOG (1),
                .POS       (7)
            ) u_half_unpacker (
                .clk         (clk),
                .rst         (rst),
                .scan_enable (scan_enable),
                .clear       (clear),
                .advance     (a_valid & a_phase[0]),
                .next_word   (half_next),
                .switch      (half_switch),
                .data        (half_partial)
            );

            // stage c: the horizontal pair and the even line's value
            reg          c_valid;
            reg  [9:0]   c_pair;
            reg  [9:0]   c_partial;
            reg  [6:0]   c_beat;
            reg  [1:0]   c_phase;
            wire         c_clk;

            always @(posedge clk) begin
                if (rst | clear)
                    c_valid <= 1'b0;
                else
                    c_valid <= a_valid;
            end

            clock_gate u_c_gate (
                .clk         (clk),
                .enable      (a_valid | rst),
                .test_enable (scan_enable),
                .gated_clk   (c_clk)
            );

            always @(posedge c_clk) begin
                c_pair <= pair_sum[10:1];
                c_partial <= half_partial;
                c_beat <= a_beat;
                c_phase <= a_phase;
            end

            wire [10:0]  half_sum = {1'b0, c_partial} + {1'b0, c_pair} + 11'd1;
            wire [9:0]   half_pixel = half_sum[10:1];
            wire         half_word_valid;
            wire [127:0] half_word;
            wire [3:0]   half_word_index;

            line_packer #(
                .WORD       (128),
                .STEP       (10),
                .GRAIN      (2),
                .GRAIN_LOG  (1),
                .POS        (7),
                .INDEX      (4),
                .LINE_WORDS (10)
            ) u_half_packer (
                .clk         (clk),
                .gate_clk    (clk),
                .gate_enable (1'b1),
                .rst         (rst),
                .scan_enable (scan_enable),
                .push        (c_valid),
                .data        (c_phase[0] ? half_pixel : c_pair),
                .taken       (half_write_grant[img]),
                .word_valid  (half_word_valid),
                .word        (half_word),
                .word_index  (half_word_index)
            );

            reg  [7:0]   half_base;
            reg  [7:0]   half_write_base;
            reg          half_write_final;
            reg  [3:0]   half_partial_count;
            reg  [11:0]  half_done;
            reg          half_low;

            always @(posedge clk) begin
                if (rst | clear)
                    half_base <= 8'd0;
                else if (c_valid & c_phase[0] & (c_beat == 7'd127))
                    half_base <= (half_base == 8'd240) ? 8'd0 : half_base + 8'd10;
            end

            always @(posedge clk) begin
                if (c_valid & half_end(c_beat)) begin
                    half_write_base <= half_base;
                    half_write_final <= c_phase[0];
                end
            end

            assign half_write_request[img] = half_word_valid;
            assign half_write_addr[img*8 +: 8] = half_write_base + {4'd0, half_word_index};
            assign half_write_data_inverted[img*128 +: 128] = ~half_word;

            // read-back of the even line, one word ahead
            reg          half_fetch;
            reg  [7:0]   half_fetch_addr;
            reg  [7:0]   half_fetch_base;
            reg  [3:0]   half_fetch_index;
            reg  [1:0]   half_arrive;
            wire         half_fetch_busy = half_next_valid | half_fetch | (|half_arrive);
            wire         half_fetch_last = half_fetch & half_read_grant[img] & (half_fetch_index == 4'd9);

            always @(posedge clk) begin
                if (rst | clear) begin
                    half_fetch <= 1'b0;
                    half_fetch_index <= 4'd0;
                    half_fetch_base <= 8'd0;
                    half_arrive <= 2'd0;
                    half_next_valid <= 1'b0;
                end else begin
                    half_arrive <= {half_arrive[0], half_fetch & half_read_grant[img]};
                    if (half_fetch & half_read_grant[img]) begin
                        half_fetch <= 1'b0;
                        if (half_fetch_index == 4'd9) begin
                            half_fetch_index <= 4'd0;
                            half_fetch_base <= (half_fetch_base == 8'd240) ? 8'd0 : half_fetch_base + 8'd10;
                        end else begin
                            half_fetch_index <= half_fetch_index + 1'b1;
                        end
                    end else if (!half_fetch_busy & (half_fetch_index < half_partial_count)) begin
                        half_fetch <= 1'b1;
                    end
                    if (half_arrive[1])
                        half_next_valid <= 1'b1;
                    else if (a_valid & a_phase[0] & half_switch)
                        half_next_valid <= 1'b0;
                end
            end

            always @(posedge clk)
                half_fetch_addr <= half_fetch_base + {4'd0, half_fetch_index};

            wire         half_next_clk;

            clock_gate u_half_next_gate (
                .clk         (clk),
                .enable      (half_arrive[1] | rst),
                .test_enable (scan_enable),
                .gated_clk   (half_next_clk)
            );

            always @(posedge half_next_clk)
                half_next <= half_read_data[img*128 +: 128];

            assign half_read_request[img] = half_fetch;
            assign half_read_addr[img*8 +: 8] = half_fetch_addr;

            always @(posedge clk) begin
                if (rst | clear)
                    half_partial_count <= 4'd0;
                else if (half_fetch_last)
                    half_partial_count <= 4'd0;
                else if (half_word_valid & half_write_grant[img] & ~half_write_final)
                    half_partial_count <= half_partial_count + 1'b1;
            end

            // The low bit of the count, which the search tests in the cycle it changes, has a copy from the
            // same next value, so that the copy can be placed at the search. The quarter count has the same.
            wire         half_line_end = half_word_valid & half_write_grant[img] & half_write_final &
                                         (half_word_index == 4'd9);

            always @(posedge clk) begin
                if (rst | clear)
                    half_done <= 12'd0;
                else if (half_line_end)
                    half_done <= half_done + 1'b1;
            end

            always @(posedge clk) begin
                if (rst | clear)
                    half_low <= 1'b0;
                else
                    half_low <= half_done[0] ^ half_line_end;
            end

            assign half_lines[img*12 +: 12] = {half_done[11:1], half_low};

            // stage b: quarter pairs from the completed half pixels
            wire         b_enter = c_valid & c_phase[0];
            reg          b_valid;
            reg          b_push;
            reg          b_step_q;
            reg  [9:0]   b_pixel;
            reg  [6:0]   b_beat;
            reg          b_phase;
            reg  [9:0]   b_left;
            wire         b_clk;

            // the odd pixel and the odd-line step of stage b as flops, for the gate enables
            always @(posedge clk) begin
                if (rst | clear) begin
                    b_valid <= 1'b0;
                    b_push <= 1'b0;
                    b_step_q <= 1'b0;
                end else begin
                    b_valid <= b_enter;
                    b_push <= b_enter & c_beat[0];
                    b_step_q <= b_enter & c_beat[0] & c_phase[1];
                end
            end

            clock_gate u_b_gate (
                .clk         (clk),
                .enable      (b_enter | rst),
                .test_enable (scan_enable),
                .gated_clk   (b_clk)
            );

            always @(posedge b_clk) begin
                b_pixel <= half_pixel;
                b_beat <= c_beat;
                b_phase <= c_phase[1];
                if (~c_beat[0])
                    b_left <= half_pixel;
            end

            wire [10:0]  quad_sum = {1'b0, b_left} + {1'b0, b_pixel} + 11'd1;
            wire [9:0]   quarter_partial;
            wire         quarter_switch;
            reg  [63:0]  quarter_next;
            reg          quarter_next_valid;

            line_unpacker #(
                .WORD      (64),
                .STEP      (10),
                .GRAIN     (2),
                .GRAIN_LOG (1),
                .POS       (6)
            ) u_quarter_unpacker (
                .clk         (clk),
                .rst         (rst),
                .scan_enable (scan_enable),
                .clear       (clear),
                .advance     (b_step_q),
                .next_word   (quarter_next),
                .switch      (quarter_switch),
                .data        (quarter_partial)
            );

            // stage d: the quarter pair and the even quarter line's value
            reg          d_valid;
            reg  [9:0]   d_quad;
            reg  [9:0]   d_partial;
            reg  [6:0]   d_beat;
            reg          d_phase;
            wire         d_clk;

            always @(posedge clk) begin
                if (rst | clear)
                    d_valid <= 1'b0;
                else
                    d_valid <= b_push;
            end

            clock_gate u_d_gate (
                .clk         (clk),
                .enable      (b_push | rst),
                .test_enable (scan_enable),
                .gated_clk   (d_clk)
            );

            always @(posedge d_clk) begin
                d_quad <= quad_sum[10:1];
                d_partial <= quarter_partial;
                d_beat <= b_beat;
                d_phase <= b_phase;
            end

            wire [10:0]  quarter_sum = {1'b0, d_partial} + {1'b0, d_quad} + 11'd1;
            wire [9:0]   quarter_pixel = quarter_sum[10:1];
            wire         quarter_word_valid;
            wire [63:0]  quarter_word;
            wire [3:0]   quarter_word_index;

            line_packer #(
                .WORD       (64),
                .STEP       (10),
                .GRAIN      (2),
                .GRAIN_LOG  (1),
                .POS        (6),
                .INDEX      (4),
                .LINE_WORDS (10)
            ) u_quarter_packer (
                .clk         (clk),
                .gate_clk    (clk),
                .gate_enable (1'b1),
                .rst         (rst),
                .scan_enable (scan_enable),
                .push        (d_valid),
                .data        (d_phase ? quarter_pixel : d_quad),
                .taken       (quarter_write_grant[img]),
                .word_valid  (quarter_word_valid),
                .word        (quarter_word),
                .word_index  (quarter_word_index)
            );

            reg  [7:0]   quarter_base;
            reg  [7:0]   quarter_write_base;
            reg          quarter_write_final;
            reg  [3:0]   quarter_partial_count;
            reg  [10:0]  quarter_done;
            reg          quarter_low;

            always @(posedge clk) begin
                if (rst | clear)
                    quarter_base <= 8'd0;
                else if (d_valid & d_phase & (d_beat == 7'd127))
                    quarter_base <= (quarter_base == 8'd240) ? 8'd0 : quarter_base + 8'd10;
            end

            always @(posedge clk) begin
                if (d_valid & quarter_end(d_beat)) begin
                    quarter_write_base <= quarter_base;
                    quarter_write_final <= d_phase;
                end
            end

            assign quarter_write_request[img] = quarter_word_valid;
            assign quarter_write_addr[img*8 +: 8] = quarter_write_base + {4'd0, quarter_word_index};
            assign quarter_write_data_inverted[img*64 +: 64] = ~quarter_word;

            reg          quarter_fetch;
            reg  [7:0]   quarter_fetch_addr;
            reg  [7:0]   quarter_fetch_base;
            reg  [3:0]   quarter_fetch_index;
            reg  [1:0]   quarter_arrive;
            wire         quarter_fetch_busy = quarter_next_valid | quarter_fetch | (|quarter_arrive);
            wire         quarter_fetch_last = quarter_fetch & quarter_read_grant[img] & (quarter_fetch_index == 4'd9);

            always @(posedge clk) begin
                if (rst | clear) begin
                    quarter_fetch <= 1'b0;
                    quarter_fetch_index <= 4'd0;
                    quarter_fetch_base <= 8'd0;
                    quarter_arrive <= 2'd0;
                    quarter_next_valid <= 1'b0;
                end else begin
                    quarter_arrive <= {quarter_arrive[0], quarter_fetch & quarter_read_grant[img]};
                    if (quarter_fetch & quarter_read_grant[img]) begin
                        quarter_fetch <= 1'b0;
                        if (quarter_fetch_index == 4'd9) begin
                            quarter_fetch_index <= 4'd0;
                            quarter_fetch_base <= (quarter_fetch_base == 8'd240) ? 8'd0 : quarter_fetch_base + 8'd10;
                        end else begin
                            quarter_fetch_index <= quarter_fetch_index + 1'b1;
                        end
                    end else if (!quarter_fetch_busy & (quarter_fetch_index < quarter_partial_count)) begin
                        quarter_fetch <= 1'b1;
                    end
                    if (quarter_arrive[1])
                        quarter_next_valid <= 1'b1;
                    else if (b_step_q & quarter_switch)
                        quarter_next_valid <= 1'b0;
                end
            end

            always @(posedge clk)
                quarter_fetch_addr <= quarter_fetch_base + {4'd0, quarter_fetch_index};

            wire         quarter_next_clk;

            clock_gate u_quarter_next_gate (
                .clk         (clk),
                .enable      (quarter_arrive[1] | rst),
                .test_enable (scan_enable),
                .gated_clk   (quarter_next_clk)
            );

            always @(posedge quarter_next_clk)
                quarter_next <= quarter_read_data[img*64 +: 64];

            assign quarter_read_request[img] = quarter_fetch;
            assign quarter_read_addr[img*8 +: 8] = quarter_fetch_addr;

            always @(posedge clk) begin
                if (rst | clear)
                    quarter_partial_count <= 4'd0;
                else if (quarter_fetch_last)
                    quarter_partial_count <= 4'd0;
                else if (quarter_word_valid & quarter_write_grant[img] & ~quarter_write_final)
                    quarter_partial_count <= quarter_partial_count + 1'b1;
            end

            // the low bit's copy, as for the half count
            wire         quarter_line_end = quarter_word_valid & quarter_write_grant[img] & quarter_write_final &
                                            (quarter_word_index == 4'd9);

            always @(posedge clk) begin
                if (rst | clear)
                    quarter_done <= 11'd0;
                else if (quarter_line_end)
                    quarter_done <= quarter_done + 1'b1;
            end

            always @(posedge clk) begin
                if (rst | clear)
                    quarter_low <= 1'b0;
                else
                    quarter_low <= quarter_done[0] ^ quarter_line_end;
            end

            assign quarter_lines[img*11 +: 11] = {quarter_done[10:1], quarter_low};

            // hold the stream back while a word that a beat would need is not
            // ready, for the beat after this one (1) and for this one again (0)

            // The half word register counts as free only once its word is written, not in the cycle of its
            // grant, so that the search's half read requests do not reach the ingress ready across the die.
            // A beat that closes a half word comes at least 12 beats after the one before, so the stream
            // waits a cycle longer only where the search has held the macro for most of that time.
            wire         half_room = ~half_word_valid;
            wire         quarter_room = ~quarter_word_valid | quarter_write_grant[img];
            genvar       v;

            for (v = 0; v < 2; v = v + 1) begin : g_candidate
                wire [6:0] index = next_beat[img*14 + v*7 +: 7];
                wire [1:0] phase = next_phase[img*4 + v*2 +: 2];

                assign stall[img*2 + v] = (half_end(index) & ~half_room) |
                                          (phase[0] & half_switch_at(index) & ~half_next_valid) |
                                          (phase[0] & quarter_end(index) & ~quarter_room) |
                                          (phase[0] & phase[1] & quarter_switch_at(index) & ~quarter_next_valid);
            end

        end
    endgenerate

endmodule
