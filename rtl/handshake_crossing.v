module handshake_crossing #(
    parameter WIDTH = 8
) (
    input  wire             source_clk,
    input  wire             source_rst,
    input  wire             source_send,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_idle,

    input  wire             target_clk,
    input  wire             target_rst,
    output wire             target_capture,
    output reg  [WIDTH-1:0] target_data
);

    // source_data must come straight from flip-flops that load only with
    // source_send, which is raised only while source_idle is high, so the word
    // is stable for as long as the request is high. A source reset drops the
    // request at once, and the target can still capture the word up to three
    // target cycles later, so the source must not load a new word before then.

    reg  request;
    reg  acknowledge;
    wire request_seen;
    wire acknowledge_seen;

    // request side
    sync_cell u_acknowledge_sync (
        .clk (source_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    always @(posedge source_clk) begin
        if (source_rst)
            request <= 1'b0;
        else if (source_send)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    assign source_idle = !request && !acknowledge_seen;

    // acknowledge side
    sync_cell u_request_sync (
        .clk (target_clk),
        .d   (request),
        .q   (request_seen)
    );

    assign target_capture = request_seen && !acknowledge;

    always @(posedge target_clk) begin
        if (target_rst)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_seen;
    end

    always @(posedge target_clk) begin
        if (target_capture)
            target_data <= source_data;
    end

endmodule
