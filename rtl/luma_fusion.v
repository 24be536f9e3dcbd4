module luma_fusion (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire [31:0] mono_tdata,
    input  wire        mono_tvalid,
    output wire        mono_tready,
    input  wire        mono_tlast,
    input  wire        mono_tuser,

    input  wire [31:0] color_tdata,
    input  wire        color_tvalid,
    output wire        color_tready,
    input  wire        color_tlast,
    input  wire        color_tuser,

    output wire [31:0] fused_tdata,
    output wire        fused_tvalid,
    input  wire        fused_tready,
    output wire        fused_tlast,
    output wire        fused_tuser,

    input  wire        apb_clk,
    input  wire        apb_rst_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_enable,
    input  wire        scan_mode,
    // chains are stitched after placement
    input  wire [16:0] scan_in,
    output wire [16:0] scan_out
);

    wire core_alive;
    wire apb_alive;
    wire apb_pin_alive;

    reg core_reset_stage;
    reg regs_core_rst;
    reg apb_reset_stage;
    reg regs_apb_rst;
    reg core_ports_open;
    reg apb_port_open;

    wire        pixel_mono_tvalid;
    wire        pixel_mono_tready;
    wire        pixel_color_tvalid;
    wire        pixel_color_tready;
    wire        pixel_fused_tvalid;
    wire        pixel_fused_tready;
    wire        regs_penable;
    wire        regs_pready;

    wire [7:0]  cfg_height32;
    wire [7:0]  cfg_bias;
    wire [3:0]  cfg_conf_shift;
    wire [7:0]  cfg_conf_penalty;
    wire [23:0] cfg_eps;

    wire        stripe_start;
    wire        stripe_busy;
    wire        stripe_done;
    wire        mono_frame_error;
    wire        color_frame_error;
    wire        tag_error;
    wire        prop_valid;
    wire [3:0]  prop_cycles;

    wire [12:0]   full_lines_mono;
    wire [12:0]   full_lines_color;
    wire [11:0]   half_lines_mono;
    wire [11:0]   half_lines_color;
    wire [10:0]   quarter_lines_mono;
    wire [10:0]   quarter_lines_color;
    wire [12:0]   hold_full;
    wire [11:0]   hold_half;
    wire [10:0]   hold_quarter;

    wire [3:0]    rd_full_valid;
    wire [31:0]   rd_full_addr;
    wire [1023:0] rd_full_data;
    wire [1:0]    filter_waiting;
    wire [1:0]    rd_half_valid;
    wire [15:0]   rd_half_addr;
    wire [255:0]  rd_half_data;
    wire [1:0]    rd_quarter_valid;
    wire [15:0]   rd_quarter_addr;
    wire [127:0]  rd_quarter_data;

    wire          vec_rd_en;
    wire [4:0]    vec_rd_bx;
    wire [9:0]    vec_rd_by;
    wire [9:0]    vec_rd_qx;
    wire [6:0]    vec_rd_qy;
    wire [7:0]    vec_rd_conf;
    wire [9:0]    vec_rows_done;
    wire [9:0]    vec_hold;

    // reset synchronizers
    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_pin_n  (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_alive)
    );

    reset_sync u_apb_reset_sync (
        .clk        (apb_clk),
        .rst_pin_n  (apb_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (apb_alive)
    );

    // the APB pin as the core sees it, to tell both resets from a core reset alone
    reset_sync u_apb_pin_sync (
        .clk        (core_clk),
        .rst_pin_n  (apb_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (apb_pin_alive)
    );

    // Reset trees, one leaf register per unit. The leaves are kept so that
    // synthesis does not merge them back into one register. The pixel path
    // and the search path take the first stage and keep leaves of their own.
    always @(posedge core_clk) core_reset_stage <= !core_alive;
    (* keep *) always @(posedge core_clk) regs_core_rst <= core_reset_stage;

    always @(posedge apb_clk) apb_reset_stage <= !apb_alive;
    always @(posedge apb_clk) regs_apb_rst <= apb_reset_stage;

    // Port gates. A gate closes one edge before the tree's leaves assert and
    // opens on the edge on which they release, and the units' handshake
    // registers leave reset one edge later, so no transfer meets logic in
    // reset. The stage term keeps the gate shut over a one-cycle pulse of the
    // synchronizer output as well.
    always @(posedge core_clk) core_ports_open <= core_alive && !core_reset_stage;
    always @(posedge apb_clk) apb_port_open <= apb_alive && !apb_reset_stage;

    assign mono_tready = pixel_mono_tready && core_ports_open;
    assign color_tready = pixel_color_tready && core_ports_open;
    assign fused_tvalid = pixel_fused_tvalid && core_ports_open;
    assign apb_pready = regs_pready && apb_port_open;

    // the units see exactly the transfers of the ports
    assign pixel_mono_tvalid = mono_tvalid && core_ports_open;
    assign pixel_color_tvalid = color_tvalid && core_ports_open;
    assign pixel_fused_tready = fused_tready && core_ports_open;
    assign regs_penable = apb_penable && apb_port_open;

    assign scan_out = 17'd0;

    apb_regs u_apb_regs (
        .core_clk          (core_clk),
        .core_rst          (regs_core_rst),
        .apb_clk           (apb_clk),
        .apb_rst           (regs_apb_rst),
        .apb_pin_seen      (!apb_pin_alive),
        .psel              (apb_psel),
        .penable           (regs_penable),
        .pwrite            (apb_pwrite),
        .paddr             (apb_paddr),
        .pwdata            (apb_pwdata),
        .prdata            (apb_prdata),
        .pready            (regs_pready),
        .pslverr           (apb_pslverr),
        .cfg_height32      (cfg_height32),
        .cfg_bias          (cfg_bias),
        .cfg_conf_shift    (cfg_conf_shift),
        .cfg_conf_penalty  (cfg_conf_penalty),
        .cfg_eps           (cfg_eps),
        .stripe_start      (stripe_start),
        .stripe_busy       (stripe_busy),
        .stripe_done       (stripe_done),
        .mono_frame_error  (mono_frame_error),
        .color_frame_error (color_frame_error),
        .tag_error         (tag_error),
        .prop_valid        (prop_valid),
        .prop_cycles       (prop_cycles)
    );

    pixel_core u_pixel_core (
        .clk                 (core_clk),
        .rst                 (core_reset_stage),
        .scan_enable         (scan_enable),
        .mono_tdata          (mono_tdata),
        .mono_tvalid         (pixel_mono_tvalid),
        .mono_tready         (pixel_mono_tready),
        .mono_tlast          (mono_tlast),
        .mono_tuser          (mono_tuser),
        .color_tdata         (color_tdata),
        .color_tvalid        (pixel_color_tvalid),
        .color_tready        (pixel_color_tready),
        .color_tlast         (color_tlast),
        .color_tuser         (color_tuser),
        .fused_tdata         (fused_tdata),
        .fused_tvalid        (pixel_fused_tvalid),
        .fused_tready        (pixel_fused_tready),
        .fused_tlast         (fused_tlast),
        .fused_tuser         (fused_tuser),
        .cfg_height32        (cfg_height32),
        .cfg_eps             (cfg_eps),
        .stripe_start        (stripe_start),
        .stripe_busy         (stripe_busy),
        .stripe_done         (stripe_done),
        .mono_frame_error    (mono_frame_error),
        .color_frame_error   (color_frame_error),
        .tag_error           (tag_error),
        .full_lines_mono     (full_lines_mono),
        .full_lines_color    (full_lines_color),
        .half_lines_mono     (half_lines_mono),
        .half_lines_color    (half_lines_color),
        .quarter_lines_mono  (quarter_lines_mono),
        .quarter_lines_color (quarter_lines_color),
        .hold_full           (hold_full),
        .hold_half           (hold_half),
        .hold_quarter        (hold_quarter),
        .rd_full_valid       (rd_full_valid),
        .rd_full_addr        (rd_full_addr),
        .rd_full_data        (rd_full_data),
        .filter_waiting      (filter_waiting),
        .rd_half_valid       (rd_half_valid),
        .rd_half_addr        (rd_half_addr),
        .rd_half_data        (rd_half_data),
        .rd_quarter_valid    (rd_quarter_valid),
        .rd_quarter_addr     (rd_quarter_addr),
        .rd_quarter_data     (rd_quarter_data),
        .vec_rd_en           (vec_rd_en),
        .vec_rd_bx           (vec_rd_bx),
        .vec_rd_by           (vec_rd_by),
        .vec_rd_qx           (vec_rd_qx),
        .vec_rd_qy           (vec_rd_qy),
        .vec_rd_conf         (vec_rd_conf),
        .vec_rows_done       (vec_rows_done),
        .vec_hold            (vec_hold)
    );

    search_core u_search_core (
        .clk                 (core_clk),
        .rst                 (core_reset_stage),
        .scan_enable         (scan_enable),
        .stripe_start        (stripe_start),
        .cfg_height32        (cfg_height32),
        .cfg_bias            (cfg_bias),
        .cfg_conf_shift      (cfg_conf_shift),
        .cfg_conf_penalty    (cfg_conf_penalty),
        .full_lines_mono     (full_lines_mono),
        .full_lines_color    (full_lines_color),
        .half_lines_mono     (half_lines_mono),
        .half_lines_color    (half_lines_color),
        .quarter_lines_mono  (quarter_lines_mono),
        .quarter_lines_color (quarter_lines_color),
        .hold_full           (hold_full),
        .hold_half           (hold_half),
        .hold_quarter        (hold_quarter),
        .rd_full_valid       (rd_full_valid),
        .rd_full_addr        (rd_full_addr),
        .rd_full_data        (rd_full_data),
        .filter_waiting      (filter_waiting),
        .rd_half_valid       (rd_half_valid),
        .rd_half_addr        (rd_half_addr),
        .rd_half_data        (rd_half_data),
        .rd_quarter_valid    (rd_quarter_valid),
        .rd_quarter_addr     (rd_quarter_addr),
        .rd_quarter_data     (rd_quarter_data),
        .vec_rd_en           (vec_rd_en),
        .vec_rd_bx           (vec_rd_bx),
        .vec_rd_by           (vec_rd_by),
        .vec_rd_qx           (vec_rd_qx),
        .vec_rd_qy           (vec_rd_qy),
        .vec_rd_conf         (vec_rd_conf),
        .vec_rows_done       (vec_rows_done),
        .vec_hold            (vec_hold),
        .prop_valid          (prop_valid),
        .prop_cycles         (prop_cycles)
    );

endmodule
