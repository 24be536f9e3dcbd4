module apb_regs (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        apb_clk,
    input  wire        apb_rst,
    input  wire        apb_pin_seen,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg  [7:0]  cfg_height32,
    output reg  [7:0]  cfg_bias,
    output reg  [3:0]  cfg_conf_shift,
    output reg  [7:0]  cfg_conf_penalty,
    output reg  [23:0] cfg_eps,

    input  wire        stripe_start,
    input  wire        stripe_busy,
    input  wire        stripe_done,
    input  wire        mono_frame_error,
    input  wire        color_frame_error,
    input  wire        tag_error,
    input  wire        prop_valid,
    input  wire [3:0]  prop_cycles
);

    localparam SAD_ENGINES = 8'd15;
    localparam RING_LINES = 8'd48;

    localparam CAPABILITY = 4'd0;
    localparam COMMIT = 4'd1;
    localparam STATUS = 4'd2;
    localparam STRIPE_HEIGHT = 4'd3;
    localparam SEARCH = 4'd4;
    localparam CONFIDENCE = 4'd5;
    localparam FILTER = 4'd6;
    localparam LATENCY = 4'd7;
    localparam STRIPES = 4'd8;

    localparam [7:0] HEIGHT_RESET = 8'd8;
    localparam [7:0] BIAS_RESET = 8'd16;
    localparam [3:0] SHIFT_RESET = 4'd4;
    localparam [7:0] PENALTY_RESET = 8'd16;
    localparam [23:0] EPS_RESET = 24'h001900;

    // settings word: eps, penalty, shift, bias, height32
    localparam SETTINGS_WIDTH = 52;

    // status word: tag error, stripes, propagation count, propagation
    // maximum, color error, mono error, stripe busy
    localparam STATUS_WIDTH = 36;

    // apb access
    wire        known = (paddr[11:6] == 6'd0) && (paddr[5:2] <= STRIPES);
    wire [3:0]  word = paddr[5:2];
    wire        access_write = psel && penable && pready && pwrite && known;
    wire [8:0]  write_select = access_write ? 9'd1 << word : 9'd0;
    reg  [31:0] read_value;

    // settings and commit
    reg  [7:0]  shadow_height;
    reg  [7:0]  shadow_bias;
    reg  [3:0]  shadow_shift;
    reg  [7:0]  shadow_penalty;
    reg  [23:0] shadow_eps;
    reg  [SETTINGS_WIDTH-1:0] committed;
    reg  [SETTINGS_WIDTH-1:0] outgoing;
    reg         commit_request;
    reg         commit_waiting;
    reg         commit_flying;
    wire        settings_idle;
    wire        commit_busy;
    wire        commit_write;
    wire        commit_send;

    // status copy
    wire                    status_capture;
    wire [STATUS_WIDTH-1:0] status_copy;
    reg                     status_valid;
    reg                     status_fresh;
    reg                     mono_error;
    reg                     color_error;
    reg                     stripe_tag_error;

    // core side
    wire                      settings_capture;
    wire [SETTINGS_WIDTH-1:0] settings_pending;
    wire                      apb_rst_seen;
    reg                       settings_clear;
    reg                       bank_ready;
    wire                      status_idle;
    reg  [4:0]                status_hold;
    wire                      status_load;
    reg  [STATUS_WIDTH-1:0]   status_word;
    reg                       mono_error_seen;
    reg                       color_error_seen;
    reg                       tag_error_seen;
    reg  [3:0]                latency_max;
    reg  [11:0]               latency_count;
    reg  [15:0]               stripes;

    always @(posedge apb_clk) begin
        if (apb_rst)
            pready <= 1'b0;
        else
            pready <= 1'b1;
    end

    // Read data and error are registered from the address in every cycle,
    // so an access held over a reset answers from the reset values.
    always @(posedge apb_clk) begin
        if (apb_rst)
            pslverr <= 1'b0;
        else
            pslverr <= psel && !known;
    end

    always @(*) begin
        case (word)
            CAPABILITY: read_value = {8'd0, RING_LINES, 8'd0, SAD_ENGINES};
            COMMIT: read_value = {31'd0, commit_busy};
            STATUS: read_value = {21'd0, stripe_tag_error, color_error, mono_error, 6'd0, commit_busy, status_valid && status_copy[0]};
            STRIPE_HEIGHT: read_value = {24'd0, shadow_height};
            SEARCH: read_value = {24'd0, shadow_bias};
            CONFIDENCE: read_value = {16'd0, shadow_penalty, 4'd0, shadow_shift};
            FILTER: read_value = {8'd0, shadow_eps};
            LATENCY: read_value = status_valid ? {12'd0, status_copy[18:7], 4'd0, status_copy[6:3]} : 32'd0;
            STRIPES: read_value = status_valid ? {16'd0, status_copy[34:19]} : 32'd0;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge apb_clk) begin
        prdata <= read_value;
    end

    // shadow set
    always @(posedge apb_clk) begin
        if (apb_rst) begin
            shadow_height <= HEIGHT_RESET;
            shadow_bias <= BIAS_RESET;
            shadow_shift <= SHIFT_RESET;
            shadow_penalty <= PENALTY_RESET;
            shadow_eps <= EPS_RESET;
        end else begin
            if (write_select[STRIPE_HEIGHT])
                shadow_height <= pwdata[7:0];
            if (write_select[SEARCH])
                shadow_bias <= pwdata[7:0];
            if (write_select[CONFIDENCE]) begin
                shadow_shift <= pwdata[3:0];
                shadow_penalty <= pwdata[15:8];
            end
            if (write_select[FILTER])
                shadow_eps <= pwdata[23:0];
        end
    end

    // commit
    assign commit_busy = commit_request || commit_waiting || commit_flying;
    assign commit_write = write_select[COMMIT] && pwdata[0] && !commit_busy;
    assign commit_send = (commit_request || commit_waiting) && settings_idle;

    always @(posedge apb_clk) begin
        if (commit_write)
            committed <= {shadow_eps, shadow_penalty, shadow_shift, shadow_bias, shadow_height | {7'd0, shadow_height == 8'd0}};
    end

    always @(posedge apb_clk) begin
        if (apb_rst) begin
            commit_request <= 1'b0;
            commit_waiting <= 1'b0;
            commit_flying <= 1'b0;
        end else begin
            commit_request <= commit_write;
            commit_waiting <= (commit_request || commit_waiting) && !settings_idle;
            commit_flying <= commit_send || (commit_flying && !settings_idle);
        end
    end

    // The word in flight, held while the next commit is written. An APB
    // reset drops the request at once, and the word changes again only with
    // a commit after that reset, which lasts far longer than the few core
    // cycles in which the core can still capture the word.
    always @(posedge apb_clk) begin
        if (commit_send)
            outgoing <= committed;
    end

    handshake_crossing #(
        .WIDTH (SETTINGS_WIDTH)
    ) u_settings_crossing (
        .source_clk     (apb_clk),
        .source_rst     (apb_rst),
        .source_send    (commit_send),
        .source_data    (outgoing),
        .source_idle    (settings_idle),
        .target_clk     (core_clk),
        .target_rst     (core_rst),
        .target_capture (settings_capture),
        .target_data    (settings_pending)
    );

    // status copy
    always @(posedge apb_clk) begin
        if (apb_rst) begin
            status_valid <= 1'b0;
            status_fresh <= 1'b0;
        end else begin
            status_valid <= status_valid || status_capture;
            status_fresh <= status_capture;
        end
    end

    always @(posedge apb_clk) begin
        if (apb_rst) begin
            mono_error <= 1'b0;
            color_error <= 1'b0;
            stripe_tag_error <= 1'b0;
        end else begin
            mono_error <= (mono_error && !(write_select[STATUS] && pwdata[8])) || (status_fresh && status_copy[1]);
            color_error <= (color_error && !(write_select[STATUS] && pwdata[9])) || (status_fresh && status_copy[2]);
            stripe_tag_error <= (stripe_tag_error && !(write_select[STATUS] && pwdata[10])) || (status_fresh && status_copy[35]);
        end
    end

    handshake_crossing #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_crossing (
        .source_clk     (core_clk),
        .source_rst     (core_rst),
        .source_send    (status_load),
        .source_data    (status_word),
        .source_idle    (status_idle),
        .target_clk     (apb_clk),
        .target_rst     (apb_rst),
        .target_capture (status_capture),
        .target_data    (status_copy)
    );

    // Core banks. A core reset alone keeps both banks. A core reset while the
    // APB reset pin is low clears them to the reset values, and the clear
    // holds until the APB logic has left its own reset, so that no copy sent
    // before that reset is taken.
    sync_cell u_apb_reset_sync (
        .clk (core_clk),
        .d   (apb_rst),
        .q   (apb_rst_seen)
    );

    always @(posedge core_clk) begin
        if (core_rst && apb_pin_seen)
            settings_clear <= 1'b1;
        else if (!apb_pin_seen && !apb_rst_seen)
            settings_clear <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (settings_clear)
            bank_ready <= 1'b0;
        else if (settings_capture)
            bank_ready <= 1'b1;
        else if (stripe_start)
            bank_ready <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (settings_clear) begin
            cfg_height32 <= HEIGHT_RESET;
            cfg_bias <= BIAS_RESET;
            cfg_conf_shift <= SHIFT_RESET;
            cfg_conf_penalty <= PENALTY_RESET;
            cfg_eps <= EPS_RESET;
        end else if (stripe_start && bank_ready) begin
            cfg_height32 <= settings_pending[7:0];
            cfg_bias <= settings_pending[15:8];
            cfg_conf_shift <= settings_pending[19:16];
            cfg_conf_penalty <= settings_pending[27:20];
            cfg_eps <= settings_pending[51:28];
        end
    end

    // core status
    always @(posedge core_clk) begin
        if (core_rst)
            stripes <= 16'd0;
        else if (stripe_done)
            stripes <= stripes + 16'd1;
    end

    always @(posedge core_clk) begin
        if (core_rst)
            latency_max <= 4'd0;
        else if (prop_valid && prop_cycles > latency_max)
            latency_max <= prop_cycles;
    end

    always @(posedge core_clk) begin
        if (core_rst)
            latency_count <= 12'd0;
        else if (prop_valid && latency_count != 12'hfff)
            latency_count <= latency_count + 12'd1;
    end

    // A core reset drops the status request at once, while the APB side can
    // still capture the word for up to three apb_clk cycles. The word is
    // therefore kept through the reset and for 31 core cycles after it.
    always @(posedge core_clk) begin
        if (core_rst)
            status_hold <= 5'd31;
        else if (status_hold != 5'd0)
            status_hold <= status_hold - 5'd1;
    end

    assign status_load = status_idle && !core_rst && status_hold == 5'd0;

    // an error flag is cleared as it is loaded into a status word
    always @(posedge core_clk) begin
        if (core_rst) begin
            mono_error_seen <= 1'b0;
            color_error_seen <= 1'b0;
            tag_error_seen <= 1'b0;
        end else if (status_load) begin
            mono_error_seen <= 1'b0;
            color_error_seen <= 1'b0;
            tag_error_seen <= 1'b0;
        end else begin
            mono_error_seen <= mono_error_seen || mono_frame_error;
            color_error_seen <= color_error_seen || color_frame_error;
            tag_error_seen <= tag_error_seen || tag_error;
        end
    end

    always @(posedge core_clk) begin
        if (status_load)
            status_word <= {tag_error_seen || tag_error, stripes, latency_count, latency_max, color_error_seen || color_frame_error, mono_error_seen || mono_frame_error, stripe_busy};
    end

endmodule
