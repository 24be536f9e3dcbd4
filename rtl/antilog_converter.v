(* keep_hierarchy *)
module antilog_converter #(
    parameter IN_WIDTH  = 18,
    parameter Q         = 0,
    parameter OUT_WIDTH = 10
) (
    input  wire                        clk,
    input  wire signed [IN_WIDTH-1:0]  in_log,
    output reg  [OUT_WIDTH-1:0]        out_value
);

    localparam integer SBITS  = IN_WIDTH - 8;
    localparam integer WIDE   = OUT_WIDTH + 14;
    localparam integer OFFSET = Q - 12;
    localparam integer ROOM   = OUT_WIDTH - 13;
    localparam signed [SBITS-1:0] OFFSET_S = OFFSET[SBITS-1:0];
    localparam signed [SBITS-1:0] ROOM_S   = ROOM[SBITS-1:0];
    localparam signed [SBITS-1:0] FLOOR_S  = -14;

    reg  [11:0]              base;
    reg  [10:0]              slope;
    reg  [23:0]              scaled;
    wire signed [SBITS-1:0]  exponent;

    reg  [11:0]              base_q;
    reg  [10:0]              slope_q;
    reg  [8:0]               fraction_q;
    reg  signed [SBITS-1:0]  exponent_q;

    reg  [12:0]              mantissa_q;
    reg  signed [SBITS-1:0]  shift_q;

    reg  [SBITS-1:0]         distance;
    reg  [WIDE-1:0]          value;
    reg                      saturate;

    // segment tables
    assign exponent = {{4{in_log[IN_WIDTH-1]}}, in_log[IN_WIDTH-1:12]};

    always @* begin
        case (in_log[11:9])
            3'd0: begin base = 12'd0;    slope = 11'd741;  end
            3'd1: begin base = 12'd371;  slope = 11'd809;  end
            3'd2: begin base = 12'd775;  slope = 11'd882;  end
            3'd3: begin base = 12'd1216; slope = 11'd962;  end
            3'd4: begin base = 12'd1697; slope = 11'd1049; end
            3'd5: begin base = 12'd2221; slope = 11'd1143; end
            3'd6: begin base = 12'd2793; slope = 11'd1247; end
            default: begin base = 12'd3416; slope = 11'd1360; end
        endcase
    end

    always @(posedge clk) begin
        base_q <= base;
        slope_q <= slope;
        fraction_q <= in_log[8:0];
        exponent_q <= exponent;
    end

    // the leading one and the segment base join the product as one addend
    always @* begin
        scaled = {1'b1, base_q, 10'd512} + slope_q * fraction_q;
    end

    always @(posedge clk) begin
        mantissa_q <= scaled[22:10];
        shift_q <= exponent_q + OFFSET_S;
    end

    // shift, round half up, saturate
    always @* begin
        value = {WIDE{1'b0}};
        saturate = 1'b0;
        distance = -shift_q - 1'b1;
        if (shift_q > ROOM_S) begin
            saturate = 1'b1;
        end else if (!shift_q[SBITS-1]) begin
            value = {{(WIDE-13){1'b0}}, mantissa_q} << shift_q;
        end else if (shift_q > FLOOR_S) begin
            value = (({{(WIDE-13){1'b0}}, mantissa_q} >> distance) + 1'b1) >> 1;
        end
        if (value[WIDE-1:OUT_WIDTH] != 0)
            saturate = 1'b1;
    end

    always @(posedge clk)
        out_value <= saturate ? {OUT_WIDTH{1'b1}} : value[OUT_WIDTH-1:0];

endmodule
