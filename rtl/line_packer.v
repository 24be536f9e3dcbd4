module line_packer #(
    parameter WORD       = 256,
    parameter STEP       = 20,
    parameter GRAIN      = 4,
    parameter GRAIN_LOG  = 2,
    parameter POS        = 8,
    parameter INDEX      = 4,
    parameter LINE_WORDS = 10
) (
    input  wire              clk,
    input  wire              gate_clk,
    input  wire              gate_enable,
    input  wire              rst,
    input  wire              scan_enable,
    input  wire              push,
    input  wire [STEP-1:0]   data,
    input  wire              taken,
    output reg               word_valid,
    output reg  [WORD-1:0]   word,
    output reg  [INDEX-1:0]  word_index
);

    localparam HEAD  = STEP - GRAIN;
    localparam WIDTH = WORD + HEAD;

    // each push lands where the last push of its word ends exactly at the
    // word's top, so a complete word needs only its head bits patched in
    function automatic integer landing;
        input integer head_code;
        begin
            landing = WORD - (((WORD - head_code * GRAIN - 1) % STEP) + 1);
        end
    endfunction

    localparam integer LAND_0 = landing(0);
    localparam integer LAND_1 = landing(1);
    localparam integer LAND_2 = landing(2);
    localparam integer LAND_3 = landing(3);
    localparam integer LAND_4 = landing(4);

    reg  [WIDTH-1:0]     shift;
    wire [WIDTH-1:0]     shift_value;
    reg  [HEAD-1:0]      head;
    reg  [POS-1:0]       position;
    reg  [2:0]           head_code;
    reg  [2:0]           word_code;
    reg  [INDEX-1:0]     count;
    reg  [WIDTH-1:0]     shifted;
    reg                  load;
    wire                 push_clk;
    wire                 load_clk;

    wire [POS:0]         filled = {1'b0, position} + STEP;
    wire                 complete = push & (filled >= WORD);
    wire [POS:0]         spill = filled - WORD;

    // The shift stages alternate in polarity, the top one inverted, so that every stage loads the
    // inverting output of the stage above it without an inverter.
    function automatic [WIDTH-1:0] stage_polarity;
        input integer top;
        integer b;
        begin
            for (b = 0; b < WIDTH; b = b + 1)
                stage_polarity[b] = ((top - b) / STEP) % 2 == 0;
        end
    endfunction

    localparam [WIDTH-1:0] INVERTED = stage_polarity(WIDTH - 1);

    assign shift_value = shift ^ INVERTED;

    always @* begin
        shifted = shift_value >> STEP;
        case (head_code)
            3'd1: shifted[LAND_1 +: STEP] = data;
            3'd2: shifted[LAND_2 +: STEP] = data;
            3'd3: shifted[LAND_3 +: STEP] = data;
            3'd4: shifted[LAND_4 +: STEP] = data;
            default: shifted[LAND_0 +: STEP] = data;
        endcase
    end

    // the gates take the ungated clock and the enclosing unit's enable, so that no register of the packer
    // sits behind two gates when clk is itself gated; gate_enable is the enable of clk's gate, or 1
    clock_gate u_push_gate (
        .clk         (gate_clk),
        .enable      (gate_enable & (push | rst)),
        .test_enable (scan_enable),
        .gated_clk   (push_clk)
    );

    always @(posedge push_clk)
        shift <= shifted ^ INVERTED;

    always @(posedge clk) begin
        if (rst) begin
            position <= {POS{1'b0}};
            head_code <= 3'd0;
            word_code <= 3'd0;
            count <= {INDEX{1'b0}};
            load <= 1'b0;
        end else begin
            load <= complete;
            if (push) begin
                position <= filled[POS-1:0];
                if (complete) begin
                    head_code <= spill[GRAIN_LOG+2:GRAIN_LOG];
                    word_code <= head_code;
                end
            end
            if (load)
                count <= (count == LINE_WORDS - 1) ? {INDEX{1'b0}} : count + 1'b1;
        end
    end

    // the low bits of a word came with the previous word's last push
    reg  [HEAD-1:0]      low;
    integer              b;

    always @* begin
        for (b = 0; b < HEAD; b = b + 1)
            low[b] = (b < word_code * GRAIN) ? head[b] : shift_value[b];
    end

    clock_gate u_load_gate (
        .clk         (gate_clk),
        .enable      (gate_enable & (load | rst)),
        .test_enable (scan_enable),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        word <= {shift_value[WORD-1:HEAD], low};
        word_index <= count;
        head <= shift_value[WIDTH-1:WORD];
    end

    always @(posedge clk) begin
        if (rst)
            word_valid <= 1'b0;
        else if (load)
            word_valid <= 1'b1;
        else if (taken)
            word_valid <= 1'b0;
    end

endmodule
