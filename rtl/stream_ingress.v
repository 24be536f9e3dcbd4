module stream_ingress (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,

    input  wire [31:0]   tdata,
    input  wire          tvalid,
    output wire          tready,
    input  wire          tlast,
    input  wire          tuser,

    output wire          offer,
    output wire [5:0]    tag,
    input  wire          pair,
    input  wire          skip,

    input  wire          busy,
    input  wire          start_any,
    output wire          start,
    input  wire [7:0]    height32,

    input  wire [12:0]   hold_search,
    input  wire [12:0]   hold_local,
    input  wire [11:0]   hold_half,
    input  wire [10:0]   hold_quarter,

    output wire [13:0]   next_beat,
    output wire [3:0]    next_phase,
    input  wire [1:0]    pyramid_stall,

    output reg           beat_valid,
    output reg  [19:0]   beat_pixels,
    output reg  [6:0]    beat_index,
    output reg  [1:0]    beat_phase,

    output wire          write_request,
    output reg           write_odd,
    output wire [7:0]    write_addr,
    output wire [255:0]  write_data_inverted,
    input  wire          write_grant,

    output reg  [12:0]   lines_done,
    output reg  [12:0]   lines_search,
    output reg           frame_error,
    output reg           tag_error
);

    localparam IDLE   = 2'd0;
    localparam ACTIVE = 2'd1;
    localparam DONE   = 2'd2;

    reg  [1:0]   state;
    reg  [12:0]  line;
    reg  [6:0]   beat;
    reg  [7:0]   ring_base;
    reg  [7:0]   write_base;
    reg  [12:0]  hold_full;
    reg          ready;
    reg          starting;
    reg          skipping;

    // Beats enter through a register slice, so that the ports reach
    // flip-flops alone, and everything below works on the slice's head.
    wire [25:0]  head_data;
    wire         head_valid;
    wire         head_last;
    wire         head_user;
    reg          ready_next;

    // An idle input keeps tready low and looks at the beat on offer, which
    // the slice shows and the source holds until it is taken. The decision is
    // registered and raises tready for one cycle to take or drop that beat. A
    // first beat waits until pixel_core pairs or drops it.
    wire         seen = (state == IDLE) & head_valid & ~ready;

    // The pairing takes a first beat on offer from copies of the ports as sampled in the cycle before,
    // because the head multiplexer's select has a large fanout and the other input's ready waits for the
    // pairing. The head of an idle slice is that sample whenever the slice is empty, and a slice that is
    // not empty outside a stripe holds only entries written without tvalid.
    reg          sample_valid;
    reg          sample_user;
    reg  [5:0]   sample_tag;
    wire         head_peeked;

    always @(posedge clk) begin
        sample_valid <= tvalid;
        sample_user <= tuser;
        sample_tag <= tdata[15:10];
    end

    assign offer = (state == IDLE) & ~ready & head_peeked & sample_valid & sample_user;
    assign tag = sample_tag;

    wire [19:0]  pixels = {head_data[25:16], head_data[9:0]};
    wire         accept = head_valid & ready;

    // The start is the starting flop alone, so that the slice's head does not reach the stripe clear of
    // the pyramid and the other ingress. starting is set only in the cycle after a pairing, in which
    // the ingress is still idle, tready is high and the head still holds the paired beat, because the
    // source holds it until it is taken, so the beat is accepted in that cycle.
    assign start = starting;
    wire         take = accept & ((state == ACTIVE) | start);
    wire         last_beat = (beat == 7'd127);
    reg  [12:0]  last_line;

    // the stripe height is stable from the cycle after the stripe start
    always @(posedge clk)
        last_line <= {height32, 5'd0} - 1'b1;

    wire         stripe_end = last_beat & (line == last_line);

    // position of the next beat
    reg  [1:0]   state_next;
    reg  [12:0]  line_next;
    reg  [6:0]   beat_next;

    always @* begin
        state_next = state;
        line_next = line;
        beat_next = beat;
        case (state)
            IDLE: begin
                if (start_any) begin
                    state_next = ACTIVE;
                    line_next = 13'd0;
                    beat_next = start ? 7'd1 : 7'd0;
                end
            end
            ACTIVE: begin
                if (take) begin
                    beat_next = beat + 1'b1;
                    if (last_beat)
                        line_next = line + 1'b1;
                    if (stripe_end)
                        state_next = DONE;
                end
            end
            default: begin
                if (!busy)
                    state_next = IDLE;
            end
        endcase
    end

    // the next beat is either the one after this one (index 1) or this one
    // again (index 0); both are judged from registers, and the beat taken
    // this cycle only picks between them
    wire [6:0]   beat_after = beat + 1'b1;
    wire [12:0]  line_after = last_beat ? line + 1'b1 : line;

    assign next_beat = {beat_after, beat};
    assign next_phase = {line_after[1:0], line[1:0]};

    function automatic word_end;
        input [6:0] index;
        begin
            word_end = (index == 7'd12) | (index == 7'd25) | (index == 7'd38) | (index == 7'd51) |
                       (index == 7'd63) | (index == 7'd76) | (index == 7'd89) | (index == 7'd102) |
                       (index == 7'd115) | (index == 7'd127);
        end
    endfunction

    // a beat that closes a ring word needs the write register free
    wire         write_busy = write_request & ~write_grant;

    // ring space: full, half and quarter slots of the line
    wire [13:0]  full_limit = {1'b0, hold_full} + 14'd48;
    wire [12:0]  half_limit = {1'b0, hold_half} + 13'd25;
    wire [11:0]  quarter_limit = {1'b0, hold_quarter} + 12'd25;

    function automatic room;
        input [12:0] index;
        input [13:0] full;
        input [12:0] half;
        input [11:0] quarter;
        begin
            room = ({1'b0, index} < full) & ({1'b0, index[12:1]} < half) & ({1'b0, index[12:2]} < quarter);
        end
    endfunction

    wire         ready_same = room(line, full_limit, half_limit, quarter_limit) &
                              ~(word_end(beat) & write_busy) & ~pyramid_stall[0];
    wire         ready_after = room(line_after, full_limit, half_limit, quarter_limit) &
                               ~(word_end(beat_after) & write_busy) & ~pyramid_stall[1];

    // A pairing outcome (pair or skip) comes only while both ingresses are idle and neither starts, so
    // it is ORed in after the state's own choice, where it arrives late from the other input's slice.
    reg          ready_state;

    always @* begin
        case (state_next)
            IDLE:    ready_state = seen & ~head_user;
            ACTIVE:  ready_state = (state != ACTIVE) | (take ? ready_after : ready_same);
            default: ready_state = 1'b0;
        endcase
        ready_next = ready_state | pair | skip;
    end

    // beats of the stripe from the head on, up to 3
    wire [6:0]   beat_negated = 7'd0 - beat;
    wire [1:0]   left = ((line == last_line) & (beat >= 7'd125)) ? beat_negated[1:0] : 2'd3;

    stream_slice u_slice (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .tdata       (tdata[25:0]),
        .tvalid      (tvalid),
        .tready      (tready),
        .tlast       (tlast),
        .tuser       (tuser),
        .stripe      (state == ACTIVE),
        .stripe_next (state_next == ACTIVE),
        .take_next   (ready_next),
        .left        (left),
        .out_data    (head_data),
        .out_valid   (head_valid),
        .out_ready   (ready),
        .out_last    (head_last),
        .out_user    (head_user),
        .out_peeked  (head_peeked)
    );

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            line <= 13'd0;
            beat <= 7'd0;
            ready <= 1'b0;
            starting <= 1'b0;
            skipping <= 1'b0;
            hold_full <= 13'd0;
        end else begin
            state <= state_next;
            line <= line_next;
            beat <= beat_next;
            hold_full <= (hold_search < hold_local) ? hold_search : hold_local;
            starting <= pair;
            skipping <= skip;
            ready <= ready_next;
        end
    end

    // framing checks
    wire         first = (line == 13'd0) & (beat == 7'd0);
    wire         idle_drop = (state == IDLE) & accept & ~starting & ~skipping;
    wire         start_bad = start & head_last;
    wire         active_bad = (state == ACTIVE) & accept & ((head_user != first) | (head_last != last_beat));
    wire         start_drop = (state == IDLE) & accept & skipping;

    always @(posedge clk) begin
        if (rst) begin
            frame_error <= 1'b0;
            tag_error <= 1'b0;
        end else begin
            frame_error <= idle_drop | start_bad | active_bad;
            tag_error <= start_drop;
        end
    end

    // beat to the pyramid
    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= take;
    end

    wire         beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (take | rst),
        .test_enable (scan_enable),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_pixels <= pixels;
        beat_index <= (state == IDLE) ? 7'd0 : beat;
        beat_phase <= (state == IDLE) ? 2'd0 : line[1:0];
    end

    // ring words
    wire         line_odd = (state != IDLE) & line[0];
    wire         word_close = take & (state != IDLE) & word_end(beat);
    wire [3:0]   word_index;
    wire [255:0] write_word;

    line_packer #(
        .WORD       (256),
        .STEP       (20),
        .GRAIN      (4),
        .GRAIN_LOG  (2),
        .POS        (8),
        .INDEX      (4),
        .LINE_WORDS (10)
    ) u_packer (
        .clk         (clk),
        .gate_clk    (clk),
        .gate_enable (1'b1),
        .rst         (rst),
        .scan_enable (scan_enable),
        .push        (take),
        .data        (pixels),
        .taken       (write_grant),
        .word_valid  (write_request),
        .word        (write_word),
        .word_index  (word_index)
    );

    always @(posedge clk) begin
        if (rst)
            ring_base <= 8'd0;
        else if (start_any & (state == IDLE))
            ring_base <= 8'd0;
        else if (take & last_beat & line[0])
            ring_base <= (ring_base == 8'd230) ? 8'd0 : ring_base + 8'd10;
    end

    always @(posedge clk) begin
        if (word_close) begin
            write_base <= ring_base;
            write_odd <= line_odd;
        end
    end

    assign write_addr = write_base + {4'd0, word_index};

    // the rings keep the complement of each word
    assign write_data_inverted = ~write_word;

    // Lines complete in the ring, in two registers of the same value: lines_done for the warp or the
    // filter, and lines_search for the search, so that each is placed near its own loads. Both are
    // kept, or synthesis merges them.
    wire [12:0]  lines_next = (start_any & (state == IDLE)) ? 13'd0
                              : (write_request & write_grant & (word_index == 4'd9)) ? lines_done + 1'b1
                              : lines_done;

    (* keep *) always @(posedge clk) begin
        if (rst)
            lines_done <= 13'd0;
        else
            lines_done <= lines_next;
    end

    (* keep *) always @(posedge clk) begin
        if (rst)
            lines_search <= 13'd0;
        else
            lines_search <= lines_next;
    end

endmodule
