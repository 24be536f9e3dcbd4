module line_unpacker #(
    parameter WORD      = 256,
    parameter STEP      = 20,
    parameter GRAIN     = 4,
    parameter GRAIN_LOG = 2,
    parameter POS       = 8,
    parameter LANES     = 1
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_enable,
    input  wire                    clear,
    input  wire                    advance,
    input  wire [LANES*WORD-1:0]   next_word,
    output wire                    switch,
    output wire                    switch_next,
    output reg  [LANES*STEP-1:0]   data
);

    // lanes step through the same word boundaries, so one position serves them all
    wire [LANES*WORD-1:0] current;
    reg  [2:0]        offset;
    reg  [POS-1:0]    left;

    wire [POS-1:0]    remaining = left - STEP;
    wire [2:0]        carried = left[GRAIN_LOG+2:GRAIN_LOG];

    // the next step reaches into the next word; kept as a register because
    // it selects every bit of the word registers
    reg               switch_q;

    assign switch = switch_q;

    // the complement of the switch has its own flop, because the mapper builds a select from two cells
    // per bit unless both of its polarities come from flops
    reg               shift_q;

    localparam integer   SPAN = WORD - STEP;
    localparam [POS-1:0] RELOAD = SPAN[POS-1:0];

    wire [POS-1:0]    reload = left + RELOAD;

    assign switch_next = (rst | clear) ? 1'b1 : ~advance ? switch_q : switch_q ? (reload < STEP) : (remaining < STEP);

    reg  [STEP-1:0]   field;
    reg  [STEP-1:0]   head;
    reg  [STEP-1:0]   keep;
    integer           n;

    always @* begin
        case (carried)
            3'd1: keep = {{STEP-GRAIN{1'b0}}, {GRAIN{1'b1}}};
            3'd2: keep = {{STEP-2*GRAIN{1'b0}}, {2*GRAIN{1'b1}}};
            3'd3: keep = {{STEP-3*GRAIN{1'b0}}, {3*GRAIN{1'b1}}};
            3'd4: keep = {{STEP-4*GRAIN{1'b0}}, {4*GRAIN{1'b1}}};
            default: keep = {STEP{1'b0}};
        endcase

        for (n = 0; n < LANES; n = n + 1) begin
            case (offset)
                3'd1: field = current[n*WORD + GRAIN +: STEP];
                3'd2: field = current[n*WORD + 2*GRAIN +: STEP];
                3'd3: field = current[n*WORD + 3*GRAIN +: STEP];
                3'd4: field = current[n*WORD + 4*GRAIN +: STEP];
                default: field = current[n*WORD + 5*GRAIN +: STEP];
            endcase

            case (carried)
                3'd1: head = {next_word[n*WORD +: STEP-GRAIN], {GRAIN{1'b0}}};
                3'd2: head = {next_word[n*WORD +: STEP-2*GRAIN], {2*GRAIN{1'b0}}};
                3'd3: head = {next_word[n*WORD +: STEP-3*GRAIN], {3*GRAIN{1'b0}}};
                3'd4: head = {next_word[n*WORD +: STEP-4*GRAIN], {4*GRAIN{1'b0}}};
                default: head = next_word[n*WORD +: STEP];
            endcase

            if (switch)
                data[n*STEP +: STEP] = (field & keep) | head;
            else
                data[n*STEP +: STEP] = field;
        end
    end

    // One gate per lane keeps each gate among its own word registers. The gates open on a step alone,
    // because the clear comes late from the stream inputs. The word registers are reloaded at the first
    // step after a clear, so they skip it, and the position registers take the clear on the free clock.
    wire [LANES-1:0]  step_clk;

    genvar g;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            clock_gate u_step_gate (
                .clk         (clk),
                .enable      (advance | rst),
                .test_enable (scan_enable),
                .gated_clk   (step_clk[g])
            );

            reg  [WORD-1:0] word_q;

            // the word in use shifts down one step per advance, so its field stays at
            // the offset of the first whole step in that word
            always @(posedge step_clk[g])
                word_q <= (next_word[g*WORD +: WORD] & {WORD{switch_q}}) | ((word_q >> STEP) & {WORD{shift_q}});

            assign current[g*WORD +: WORD] = word_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | clear) begin
            offset <= 3'd5;
            left <= {POS{1'b0}};
        end else if (advance) begin
            if (switch) begin
                offset <= 3'd5 - carried;
                left <= reload;
            end else begin
                left <= remaining;
            end
        end
        switch_q <= switch_next;
        shift_q <= ~switch_next;
    end

endmodule
