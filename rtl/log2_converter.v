(* keep_hierarchy *)
module log2_converter #(
    parameter WIDTH    = 18,
    parameter INT_BITS = 5
) (
    input  wire                     clk,
    input  wire [WIDTH-1:0]         in_value,
    output reg  [INT_BITS+11:0]     out_log,
    output reg                      out_zero
);

    localparam KBITS = 5;

    reg  [31:0]      normal;
    reg  [KBITS-1:0] zeros;
    reg  [KBITS-1:0] position;
    reg              found;

    reg  [KBITS-1:0] position_q;
    reg  [8:0]       mantissa_q;
    reg              zero_q;

    reg  [10:0]      slope;
    reg  [11:0]      base;
    reg  [10:0]      slope_q;
    reg  [11:0]      base_q;
    reg  [26:0]      scaled;

    // leading one and normalized mantissa. The value, left-aligned in 32 bits, moves up by 16, 8, 4,
    // 2 and 1 wherever the bits on top are zero, and the moves taken count the leading zeros.
    always @* begin
        normal = {in_value, {(32 - WIDTH){1'b0}}};
        zeros[4] = (normal[31:16] == 16'd0);
        if (zeros[4])
            normal = normal << 16;
        zeros[3] = (normal[31:24] == 8'd0);
        if (zeros[3])
            normal = normal << 8;
        zeros[2] = (normal[31:28] == 4'd0);
        if (zeros[2])
            normal = normal << 4;
        zeros[1] = (normal[31:30] == 2'd0);
        if (zeros[1])
            normal = normal << 2;
        zeros[0] = ~normal[31];
        if (zeros[0])
            normal = normal << 1;
        found = normal[31];
        position = found ? WIDTH - 1 - zeros : {KBITS{1'b0}};
    end

    // segment tables
    always @* begin
        case (normal[30:28])
            3'd0: begin base = 12'd0;    slope = 11'd1392; end
            3'd1: begin base = 12'd696;  slope = 11'd1245; end
            3'd2: begin base = 12'd1319; slope = 11'd1126; end
            3'd3: begin base = 12'd1882; slope = 11'd1028; end
            3'd4: begin base = 12'd2396; slope = 11'd946;  end
            3'd5: begin base = 12'd2869; slope = 11'd876;  end
            3'd6: begin base = 12'd3307; slope = 11'd815;  end
            default: begin base = 12'd3715; slope = 11'd763; end
        endcase
    end

    always @(posedge clk) begin
        position_q <= position;
        mantissa_q <= normal[27:19];
        slope_q <= slope;
        base_q <= base;
        zero_q <= ~found;
    end

    // the segment base and the integer part join the product as one more addend, so that a single carry
    // chain follows the multiplier
    always @* begin
        scaled = {position_q, base_q, 10'd512} + slope_q * mantissa_q;
    end

    always @(posedge clk) begin
        out_log <= {{(INT_BITS-KBITS){1'b0}}, scaled[26:10]};
        out_zero <= zero_q;
    end

endmodule
