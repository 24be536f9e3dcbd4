module pixel_core (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,

    input  wire [31:0]   mono_tdata,
    input  wire          mono_tvalid,
    output wire          mono_tready,
    input  wire          mono_tlast,
    input  wire          mono_tuser,

    input  wire [31:0]   color_tdata,
    input  wire          color_tvalid,
    output wire          color_tready,
    input  wire          color_tlast,
    input  wire          color_tuser,

    output wire [31:0]   fused_tdata,
    output wire          fused_tvalid,
    input  wire          fused_tready,
    output wire          fused_tlast,
    output wire          fused_tuser,

    input  wire [7:0]    cfg_height32,
    input  wire [23:0]   cfg_eps,

    output wire          stripe_start,
    output wire          stripe_busy,
    output wire          stripe_done,
    output wire          mono_frame_error,
    output wire          color_frame_error,
    output wire          tag_error,

    output wire [12:0]   full_lines_mono,
    output wire [12:0]   full_lines_color,
    output wire [11:0]   half_lines_mono,
    output wire [11:0]   half_lines_color,
    output wire [10:0]   quarter_lines_mono,
    output wire [10:0]   quarter_lines_color,
    input  wire [12:0]   hold_full,
    input  wire [11:0]   hold_half,
    input  wire [10:0]   hold_quarter,

    input  wire [3:0]    rd_full_valid,
    input  wire [31:0]   rd_full_addr,
    output wire [1023:0] rd_full_data,
    output wire [1:0]    filter_waiting,
    input  wire [1:0]    rd_half_valid,
    input  wire [15:0]   rd_half_addr,
    output wire [255:0]  rd_half_data,
    input  wire [1:0]    rd_quarter_valid,
    input  wire [15:0]   rd_quarter_addr,
    output wire [127:0]  rd_quarter_data,

    output wire          vec_rd_en,
    output wire [4:0]    vec_rd_bx,
    output wire [9:0]    vec_rd_by,
    input  wire [9:0]    vec_rd_qx,
    input  wire [6:0]    vec_rd_qy,
    input  wire [7:0]    vec_rd_conf,
    input  wire [9:0]    vec_rows_done,
    output wire [9:0]    vec_hold
);

    // Reset leaves, one per unit, each the second stage of the core reset tree as rst is its first stage.
    // They are kept so that synthesis does not merge them back into one register.
    reg           mono_ingress_rst;
    reg           color_ingress_rst;
    reg           pyramid_rst;
    reg           level_buffer_rst;
    reg           line_buffer_rst;
    reg           warp_rst;
    reg           filter_rst;
    reg           unpack_rst;
    reg           egress_rst;

    (* keep *) always @(posedge clk) mono_ingress_rst <= rst;
    (* keep *) always @(posedge clk) color_ingress_rst <= rst;
    (* keep *) always @(posedge clk) pyramid_rst <= rst;
    (* keep *) always @(posedge clk) level_buffer_rst <= rst;
    (* keep *) always @(posedge clk) line_buffer_rst <= rst;
    (* keep *) always @(posedge clk) warp_rst <= rst;
    (* keep *) always @(posedge clk) filter_rst <= rst;
    (* keep *) always @(posedge clk) unpack_rst <= rst;
    (* keep *) always @(posedge clk) egress_rst <= rst;

    wire          mono_start;
    wire          color_start;
    wire          start_any = mono_start | color_start;

    // Stripe start, one copy for the search and the settings and one for the warp and the filter. Both
    // take the next value of the egress's busy flag, so that every unit sees the same cycle, and neither
    // sits in the egress, whose cells are placed at the fused pins, so that each copy is placed near its
    // own loads. The search copy resets from the line buffer's leaf, so that the egress leaf has only
    // loads at the fused pins.
    wire          stripe_start_next = start_any & ~stripe_busy;
    reg           search_stripe_start;
    reg           arm_stripe_start;

    (* keep *) always @(posedge clk) begin
        if (line_buffer_rst)
            search_stripe_start <= 1'b0;
        else
            search_stripe_start <= stripe_start_next;
    end

    (* keep *) always @(posedge clk) begin
        if (filter_rst)
            arm_stripe_start <= 1'b0;
        else
            arm_stripe_start <= stripe_start_next;
    end

    assign stripe_start = search_stripe_start;

    // stripe pairing
    wire          mono_offer;
    wire          color_offer;
    wire [5:0]    mono_tag;
    wire [5:0]    color_tag;
    wire          mono_tag_error;
    wire          color_tag_error;

    // Both tags are compared in the cycle in which both first beats are on
    // offer, and the ingresses take or drop the beats in the next cycle. A
    // lag of 1 to 32 puts mono behind and 33 to 63 color. At exactly 32 only
    // mono drops its first beat, because if both dropped, tags offered 32
    // apart on every stripe would never pair.
    wire          pairing = mono_offer & color_offer;
    wire [5:0]    tag_lag = color_tag - mono_tag;
    wire          stripe_pair = pairing & (tag_lag == 6'd0);
    wire          mono_skip = pairing & (tag_lag != 6'd0) & (tag_lag <= 6'd32);
    wire          color_skip = pairing & (tag_lag > 6'd32);

    assign tag_error = mono_tag_error | color_tag_error;

    // ingress
    wire [12:0]   mono_lines;
    wire [12:0]   color_lines;
    wire [12:0]   warp_hold;
    wire [12:0]   filter_hold;
    wire [27:0]   next_beat;
    wire [7:0]    next_phase;
    wire [3:0]    pyramid_stall;
    wire [1:0]    beat_valid;
    wire [39:0]   beat_pixels;
    wire [13:0]   beat_index;
    wire [3:0]    beat_phase;
    wire          mono_write_request;
    wire          mono_write_odd;
    wire [7:0]    mono_write_addr;
    wire [255:0]  mono_write_data_inverted;
    wire          mono_write_grant;
    wire          color_write_request;
    wire          color_write_odd;
    wire [7:0]    color_write_addr;
    wire [255:0]  color_write_data_inverted;
    wire          color_write_grant;

    stream_ingress u_mono_ingress (
        .clk                 (clk),
        .rst                 (mono_ingress_rst),
        .scan_enable         (scan_enable),
        .tdata               (mono_tdata),
        .tvalid              (mono_tvalid),
        .tready              (mono_tready),
        .tlast               (mono_tlast),
        .tuser               (mono_tuser),
        .offer               (mono_offer),
        .tag                 (mono_tag),
        .pair                (stripe_pair),
        .skip                (mono_skip),
        .busy                (stripe_busy),
        .start_any           (start_any),
        .start               (mono_start),
        .height32            (cfg_height32),
        .hold_search         (hold_full),
        .hold_local          (warp_hold),
        .hold_half           (hold_half),
        .hold_quarter        (hold_quarter),
        .next_beat           (next_beat[13:0]),
        .next_phase          (next_phase[3:0]),
        .pyramid_stall       (pyramid_stall[1:0]),
        .beat_valid          (beat_valid[0]),
        .beat_pixels         (beat_pixels[19:0]),
        .beat_index          (beat_index[6:0]),
        .beat_phase          (beat_phase[1:0]),
        .write_request       (mono_write_request),
        .write_odd           (mono_write_odd),
        .write_addr          (mono_write_addr),
        .write_data_inverted (mono_write_data_inverted),
        .write_grant         (mono_write_grant),
        .lines_done          (mono_lines),
        .lines_search        (full_lines_mono),
        .frame_error         (mono_frame_error),
        .tag_error           (mono_tag_error)
    );

    stream_ingress u_color_ingress (
        .clk                 (clk),
        .rst                 (color_ingress_rst),
        .scan_enable         (scan_enable),
        .tdata               (color_tdata),
        .tvalid              (color_tvalid),
        .tready              (color_tready),
        .tlast               (color_tlast),
        .tuser               (color_tuser),
        .offer               (color_offer),
        .tag                 (color_tag),
        .pair                (stripe_pair),
        .skip                (color_skip),
        .busy                (stripe_busy),
        .start_any           (start_any),
        .start               (color_start),
        .height32            (cfg_height32),
        .hold_search         (hold_full),
        .hold_local          (filter_hold),
        .hold_half           (hold_half),
        .hold_quarter        (hold_quarter),
        .next_beat           (next_beat[27:14]),
        .next_phase          (next_phase[7:4]),
        .pyramid_stall       (pyramid_stall[3:2]),
        .beat_valid          (beat_valid[1]),
        .beat_pixels         (beat_pixels[39:20]),
        .beat_index          (beat_index[13:7]),
        .beat_phase          (beat_phase[3:2]),
        .write_request       (color_write_request),
        .write_odd           (color_write_odd),
        .write_addr          (color_write_addr),
        .write_data_inverted (color_write_data_inverted),
        .write_grant         (color_write_grant),
        .lines_done          (color_lines),
        .lines_search        (full_lines_color),
        .frame_error         (color_frame_error),
        .tag_error           (color_tag_error)
    );

    // half and quarter levels
    wire [1:0]    half_write_request;
    wire [15:0]   half_write_addr;
    wire [255:0]  half_write_data_inverted;
    wire [1:0]    half_write_grant;
    wire [1:0]    half_read_request;
    wire [15:0]   half_read_addr;
    wire [1:0]    half_read_grant;
    wire [1:0]    quarter_write_request;
    wire [15:0]   quarter_write_addr;
    wire [127:0]  quarter_write_data_inverted;
    wire [1:0]    quarter_write_grant;
    wire [1:0]    quarter_read_request;
    wire [15:0]   quarter_read_addr;
    wire [1:0]    quarter_read_grant;

    pyramid_builder u_pyramid (
        .clk                         (clk),
        .rst                         (pyramid_rst),
        .scan_enable                 (scan_enable),
        .clear                       (start_any),
        .beat_valid                  (beat_valid),
        .beat_pixels                 (beat_pixels),
        .beat_index                  (beat_index),
        .beat_phase                  (beat_phase),
        .next_beat                   (next_beat),
        .next_phase                  (next_phase),
        .stall                       (pyramid_stall),
        .half_write_request          (half_write_request),
        .half_write_addr             (half_write_addr),
        .half_write_data_inverted    (half_write_data_inverted),
        .half_write_grant            (half_write_grant),
        .half_read_request           (half_read_request),
        .half_read_addr              (half_read_addr),
        .half_read_grant             (half_read_grant),
        .half_read_data              (rd_half_data),
        .quarter_write_request       (quarter_write_request),
        .quarter_write_addr          (quarter_write_addr),
        .quarter_write_data_inverted (quarter_write_data_inverted),
        .quarter_write_grant         (quarter_write_grant),
        .quarter_read_request        (quarter_read_request),
        .quarter_read_addr           (quarter_read_addr),
        .quarter_read_grant          (quarter_read_grant),
        .quarter_read_data           (rd_quarter_data),
        .half_lines                  ({half_lines_color, half_lines_mono}),
        .quarter_lines               ({quarter_lines_color, quarter_lines_mono})
    );

    level_buffer u_level_buffer (
        .clk                         (clk),
        .rst                         (level_buffer_rst),
        .scan_enable                 (scan_enable),
        .search_half_valid           (rd_half_valid),
        .search_half_addr            (rd_half_addr),
        .half_data                   (rd_half_data),
        .search_quarter_valid        (rd_quarter_valid),
        .search_quarter_addr         (rd_quarter_addr),
        .quarter_data                (rd_quarter_data),
        .half_write_request          (half_write_request),
        .half_write_addr             (half_write_addr),
        .half_write_data_inverted    (half_write_data_inverted),
        .half_write_grant            (half_write_grant),
        .half_read_request           (half_read_request),
        .half_read_addr              (half_read_addr),
        .half_read_grant             (half_read_grant),
        .quarter_write_request       (quarter_write_request),
        .quarter_write_addr          (quarter_write_addr),
        .quarter_write_data_inverted (quarter_write_data_inverted),
        .quarter_write_grant         (quarter_write_grant),
        .quarter_read_request        (quarter_read_request),
        .quarter_read_addr           (quarter_read_addr),
        .quarter_read_grant          (quarter_read_grant)
    );

    // full-level rings
    wire [1:0]    warp_read_request;
    wire [15:0]   warp_read_addr;
    wire [1:0]    warp_read_grant;
    wire [1:0]    filter_read_request;
    wire [15:0]   filter_read_addr;
    wire [1:0]    filter_read_grant;

    line_buffer u_line_buffer (
        .clk                       (clk),
        .rst                       (line_buffer_rst),
        .scan_enable               (scan_enable),
        .search_valid              (rd_full_valid),
        .search_addr               (rd_full_addr),
        .read_data                 (rd_full_data),
        .mono_write_request        (mono_write_request),
        .mono_write_odd            (mono_write_odd),
        .mono_write_addr           (mono_write_addr),
        .mono_write_data_inverted  (mono_write_data_inverted),
        .mono_write_grant          (mono_write_grant),
        .color_write_request       (color_write_request),
        .color_write_odd           (color_write_odd),
        .color_write_addr          (color_write_addr),
        .color_write_data_inverted (color_write_data_inverted),
        .color_write_grant         (color_write_grant),
        .warp_request              (warp_read_request),
        .warp_addr                 (warp_read_addr),
        .warp_grant                (warp_read_grant),
        .filter_request            (filter_read_request),
        .filter_addr               (filter_read_addr),
        .filter_grant              (filter_read_grant),
        .filter_waiting            (filter_waiting)
    );

    // vector port: the filter's confidence reads come first
    wire          warp_vector_request;
    wire [4:0]    warp_vector_bx;
    wire [9:0]    warp_vector_by;
    wire          filter_vector_request;
    wire [4:0]    filter_vector_bx;
    wire [9:0]    filter_vector_by;

    assign vec_rd_en = filter_vector_request | warp_vector_request;
    assign vec_rd_bx = filter_vector_request ? filter_vector_bx : warp_vector_bx;
    assign vec_rd_by = filter_vector_request ? filter_vector_by : warp_vector_by;

    // warp and filter
    wire          guide_request;
    wire          guide_odd;
    wire [7:0]    guide_addr;
    wire [127:0]  guide_data_inverted;
    wire          guide_grant;
    wire [17:0]   guide_progress;
    wire [17:0]   filter_progress;
    wire          filter_valid;
    wire [19:0]   filter_pixels;
    wire [1:0]    egress_room;

    bilinear_warp u_warp (
        .clk             (clk),
        .rst             (warp_rst),
        .scan_enable     (scan_enable),
        .stripe_start    (arm_stripe_start),
        .height32        (cfg_height32),
        .mono_lines      (mono_lines),
        .vector_rows     (vec_rows_done),
        .vector_request  (warp_vector_request),
        .vector_bx       (warp_vector_bx),
        .vector_by       (warp_vector_by),
        .vector_grant    (~filter_vector_request),
        .vector_qx       (vec_rd_qx),
        .vector_qy       (vec_rd_qy),
        .read_request    (warp_read_request),
        .read_addr       (warp_read_addr),
        .read_grant      (warp_read_grant),
        .read_data       (rd_full_data[511:0]),
        .guide_request   (guide_request),
        .guide_odd       (guide_odd),
        .guide_addr      (guide_addr),
        .guide_data_inverted (guide_data_inverted),
        .guide_grant     (guide_grant),
        .filter_progress (filter_progress),
        .guide_progress  (guide_progress),
        .hold            (warp_hold)
    );

    guided_filter u_filter (
        .clk                 (clk),
        .rst                 (filter_rst),
        .rst_next            (rst),
        .unpack_rst          (unpack_rst),
        .scan_enable         (scan_enable),
        .stripe_start        (arm_stripe_start),
        .stripe_start_next   (stripe_start_next),
        .height32            (cfg_height32),
        .eps                 (cfg_eps),
        .color_lines         (color_lines),
        .vector_rows         (vec_rows_done),
        .vector_request      (filter_vector_request),
        .vector_bx           (filter_vector_bx),
        .vector_by           (filter_vector_by),
        .vector_conf         (vec_rd_conf),
        .read_request        (filter_read_request),
        .read_addr           (filter_read_addr),
        .read_grant          (filter_read_grant),
        .read_data           (rd_full_data[1023:512]),
        .guide_write_request (guide_request),
        .guide_write_odd     (guide_odd),
        .guide_write_addr    (guide_addr),
        .guide_write_data_inverted (guide_data_inverted),
        .guide_write_grant   (guide_grant),
        .guide_progress      (guide_progress),
        .filter_progress     (filter_progress),
        .out_valid           (filter_valid),
        .out_pixels          (filter_pixels),
        .out_room_next       (egress_room),
        .hold                (filter_hold),
        .vector_hold         (vec_hold)
    );

    stream_egress u_egress (
        .clk          (clk),
        .rst          (egress_rst),
        .scan_enable  (scan_enable),
        .start_any    (start_any),
        .height32     (cfg_height32),
        .in_valid     (filter_valid),
        .in_pixels    (filter_pixels),
        .room_next    (egress_room),
        .tdata        (fused_tdata),
        .tvalid       (fused_tvalid),
        .tready       (fused_tready),
        .tlast        (fused_tlast),
        .tuser        (fused_tuser),
        .busy         (stripe_busy),
        .done         (stripe_done)
    );

endmodule
