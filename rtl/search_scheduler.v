module search_scheduler #(
    parameter WINDOW_DEPTH = 8,
    parameter REF_DEPTH    = 8,
    parameter STORE_ROWS   = 4
) (
    input  wire          clk,
    input  wire          reset_stage,
    input  wire          scan_enable,

    input  wire          stripe_start,
    input  wire [7:0]    cfg_height32,

    input  wire [12:0]   full_lines_mono,
    input  wire [12:0]   full_lines_color,
    input  wire [11:0]   half_lines_mono,
    input  wire [11:0]   half_lines_color,
    input  wire [10:0]   quarter_lines_mono,
    input  wire [10:0]   quarter_lines_color,
    output reg  [12:0]   hold_full,
    output reg  [11:0]   hold_half,
    output reg  [10:0]   hold_quarter,

    output reg  [3:0]    rd_full_valid,
    output reg  [31:0]   rd_full_addr,
    input  wire [1:0]    filter_waiting,
    output reg  [1:0]    rd_half_valid,
    output reg  [15:0]   rd_half_addr,
    output reg  [1:0]    rd_quarter_valid,
    output reg  [15:0]   rd_quarter_addr,

    output reg  [3:0]    extract_valid,
    output reg  [3:0]    extract_level,
    output reg  [23:0]   extract_rotate,
    output reg  [7:0]    extract_span,
    output reg  [3:0]    extract_capture,
    output reg  [3:0]    extract_merge,
    output reg  [15:0]   extract_left,
    output reg  [15:0]   extract_right,
    output reg  [1:0]    level_half,
    output reg  [1:0]    level_quarter,

    output reg  [3:0]    first_write,
    output reg  [1:0]    first_even,
    output reg  [1:0]    first_odd,
    output reg  [2*WINDOW_DEPTH-1:0] window_write,
    output reg  [1:0]    window_even,
    output reg  [1:0]    window_odd,
    output reg  [2*REF_DEPTH-1:0]    ref_write,
    output reg  [1:0]    ref_even,
    output reg  [1:0]    ref_odd,
    output reg  [3:0]    level_rotate,
    output wire [7:0]    level_wrap_bank,
    output reg  [1:0]    level_read_bank,
    output reg  [1:0]    level_reuse,
    output reg  [11:0]   level_shift,
    output reg  [17:0]   level_pick,
    output reg  [3:0]    level_ref_rotate,
    output reg  [3:0]    level_ref_load,
    output reg  [1:0]    level_ref_even,
    output reg  [1:0]    level_ref_odd,

    output reg           group_load,
    output reg  [1:0]    group_quarter,
    output wire [3:0]    group_first,
    output reg           group_chain,
    output wire [4*WINDOW_DEPTH-1:0] group_window_take,
    output reg  [1:0]                group_window_bypass,
    output reg  [2*REF_DEPTH-1:0]    group_ref_take,
    output reg  [1:0]                group_ref_bypass,

    output reg           engine_valid,
    output reg           engine_sum_valid,
    output reg           engine_step_first,
    output reg           engine_sum_zero,

    output reg           cost_valid,
    output reg           cost_full,
    output wire [1:0]    round_kind,
    output reg           round_direction,
    output wire [4:0]    round_bx,
    output wire [9:0]    round_by,
    output wire [4:0]    round_slot,
    output wire [9:0]    room_limit,
    output wire [7:0]    round_px,
    output wire [4:0]    round_py,
    output wire [3:0]    round_index,

    input  wire          result_valid,
    input  wire [1:0]    result_kind,
    input  wire [4:0]    result_bx,
    input  wire [9:0]    result_by,
    input  wire [7:0]    result_vx,
    input  wire [4:0]    result_vy,
    input  wire [4:0]    result_slot,
    input  wire [1:0]    result_quarter_hot,
    input  wire [1:0]    result_half_hot,
    input  wire [1:0]    result_parent_hot,
    input  wire [1:0]    result_child_hot,
    input  wire [3:0]    result_quarter_row,
    input  wire [3:0]    child_word,
    input  wire [5:0]    child_rotate,
    input  wire          child_two,
    input  wire [3:0]    child_left,
    input  wire [3:0]    child_right,
    input  wire [7:0]    child_address,
    input  wire          child_odd,
    input  wire [3:0]    child_top,
    input  wire [3:0]    child_bottom,
    input  wire [3:0]    child_ref_word,
    input  wire [5:0]    child_ref_rotate,
    input  wire          child_ref_two,
    input  wire [7:0]    child_ref_address,

    output wire          shared_half,
    output wire [4:0]    shared_bx,
    output wire [9:0]    shared_by,
    output wire [7:0]    shared_px,
    output wire [4:0]    shared_py,
    output wire [4:0]    shared_slot,
    input  wire          shared_busy,
    input  wire          shared_busy_next,
    input  wire [3:0]    unit_word,
    input  wire [5:0]    unit_rotate,
    input  wire          unit_two,
    input  wire [3:0]    unit_left,
    input  wire [3:0]    unit_right,
    input  wire [7:0]    unit_address,
    input  wire          unit_odd,
    input  wire [3:0]    unit_top,
    input  wire [3:0]    unit_bottom,
    input  wire [3:0]    unit_ref_word,
    input  wire [5:0]    unit_ref_rotate,
    input  wire          unit_ref_two,
    input  wire [7:0]    unit_ref_address,

    output wire          quarter_read_slot,
    output wire          quarter_read_next,
    input  wire [17:0]   quarter_read_vector,
    output wire          half_read_slot,
    output wire          half_read_next,
    input  wire [21:0]   half_read_vector,

    input  wire [9:0]    vec_hold,

    output wire [12:0]   full_last_line,
    output wire [7:0]    full_last_address,
    output wire [12:0]   half_last_line,
    output wire [7:0]    half_last_address,

    output reg           prop_valid,
    output reg  [3:0]    prop_cycles
);

    localparam KIND_FULL    = 2'd0;
    localparam KIND_HALF    = 2'd1;
    localparam KIND_QUARTER = 2'd2;

    localparam SET_FREE   = 2'd0;
    localparam SET_FILL   = 2'd1;
    localparam SET_ROUNDS = 2'd2;
    localparam SET_FILLED = 2'd3;

    localparam CLASS_INNER_FULL = 2'd0;
    localparam CLASS_INNER_HALF = 2'd1;
    localparam CLASS_QUARTER    = 2'd2;
    localparam CLASS_OUTER      = 2'd3;

    localparam STREAM_FIRST   = 2'd0;
    localparam STREAM_WINDOW  = 2'd1;
    localparam STREAM_REF     = 2'd2;
    localparam STREAM_QUARTER = 2'd3;
    localparam [5:0] STREAM_ORDER = {STREAM_WINDOW, STREAM_REF, STREAM_FIRST};

    // a half round starts with four window and reference rows in, because the single half macro
    // delivers its rows at about one every two cycles; until then other rounds use the engines, and the
    // round stalls if a row is still missing
    localparam [3:0] HALF_READY = 4'd4;

    // a full round starts with three window and reference rows in; with one, it stalled on later rows that
    // the other direction's streams and the level words delayed at the full macros
    localparam [3:0] FULL_READY = 4'd3;

    localparam W = WINDOW_DEPTH;
    localparam R = REF_DEPTH;

    integer d;
    integer e;
    integer i;
    integer j;
    integer m;
    integer n;
    integer s;

    // Reset leaves of the scheduler's groups, each the second stage of the core reset tree as
    // reset_stage is its first stage. They are kept so that synthesis does not merge them.
    reg          count_rst;
    reg          queue_rst;
    reg          round_rst;
    reg          extract_rst;
    reg          ring_rst;

    (* keep *) always @(posedge clk) count_rst <= reset_stage;
    (* keep *) always @(posedge clk) queue_rst <= reset_stage;
    (* keep *) always @(posedge clk) round_rst <= reset_stage;
    (* keep *) always @(posedge clk) extract_rst <= reset_stage;
    (* keep *) always @(posedge clk) ring_rst <= reset_stage;

    // stripe sizes, and the ring address of each level's last line (rows below the stripe read it)
    reg  [9:0]   store_limit;
    reg          bypass_start [0:1];
    reg          active_q;
    reg          starting_q;
    reg  [7:0]   height32_q;
    reg  [7:0]   full_last_address_q;
    reg  [7:0]   half_last_address_q;
    wire [12:0]  full_height = {height32_q, 5'd0};
    wire [11:0]  half_height = {height32_q, 4'd0};
    wire [10:0]  quarter_height = {height32_q, 3'd0};
    wire [9:0]   full_rows = {height32_q, 2'd0};
    wire [8:0]   half_rows = {height32_q, 1'd0};
    wire [7:0]   quarter_rows = height32_q;

    reg  [3:0]   height_chunks;
    reg  [2:0]   height_3;
    reg  [7:0]   height_25;
    reg  [4:0]   height_25_q;
    reg  [8:0]   last_half;

    always @* begin
        height_chunks = {2'd0, height32_q[1:0]} + {2'd0, height32_q[3:2]} + {2'd0, height32_q[5:4]} + {2'd0, height32_q[7:6]};
        height_3 = {1'b0, height_chunks[3:2]} + {1'b0, height_chunks[1:0]};
        height_3 = (height_3 >= 3'd3) ? height_3 - 3'd3 : height_3;
        height_3 = (height_3 >= 3'd3) ? height_3 - 3'd3 : height_3;
        height_25 = {5'd0, height32_q[7:5]} * 8'd7 + {3'd0, height32_q[4:0]};
        height_25 = (height_25 >= 8'd50) ? height_25 - 8'd50 : height_25;
        height_25 = (height_25 >= 8'd25) ? height_25 - 8'd25 : height_25;
        last_half = {height_25_q, 4'd0} + 9'd24;
        last_half = (last_half >= 9'd200) ? last_half - 9'd200 : last_half;
        for (n = 0; n < 4; n = n + 1) begin
            last_half = (last_half >= (9'd200 >> n)) ? last_half - (9'd200 >> n) : last_half;
        end
    end

    // The stripe start comes from the egress at the far edge of the die and is taken a cycle late. This
    // holds because the egress starts a stripe only after the last output beat of the one before, when
    // every block of that stripe has its result, so the scheduler is idle in the cycle it still runs.
    reg          stripe_start_q;

    always @(posedge clk) begin
        if (count_rst) begin
            stripe_start_q <= 1'b0;
            active_q <= 1'b0;
            starting_q <= 1'b0;
            height32_q <= 8'd1;
        end else begin
            stripe_start_q <= stripe_start;
            starting_q <= stripe_start_q;
            if (starting_q) begin
                active_q <= 1'b1;
                height32_q <= (cfg_height32 == 8'd0) ? 8'd1 : cfg_height32;
            end
        end
    end

    // The last lines and their ring addresses follow the stripe height up to three cycles late, which
    // holds because no job is committed before the stripe's first lines arrive.
    reg  [2:0]   height_3_q;
    reg  [4:0]   last_half_q;
    reg  [12:0]  full_last_line_q;
    reg  [12:0]  half_last_line_q;

    always @(posedge clk) begin
        height_3_q <= height_3;
        height_25_q <= height_25[4:0];
        last_half_q <= last_half[4:0];
        full_last_address_q <= (height_3_q == 3'd0) ? 8'd230 : (height_3_q == 3'd1) ? 8'd150 : 8'd70;
        half_last_address_q <= {last_half_q, 3'd0} + {2'd0, last_half_q, 1'b0};
        full_last_line_q <= full_height - 13'd1;
        half_last_line_q <= {1'b0, half_height} - 13'd1;
    end

    assign full_last_line = full_last_line_q;
    assign full_last_address = full_last_address_q;
    assign half_last_line = half_last_line_q;
    assign half_last_address = half_last_address_q;

    // lines complete in both images
    wire [11:0] half_done = (half_lines_mono < half_lines_color) ? half_lines_mono : half_lines_color;

    // a need beyond the stripe is met once the whole stripe is in
    wire half_all = half_done == half_height;

    // finished block rows per level, from the results
    reg  [9:0]   full_low_q;
    reg  [8:0]   half_low_q;
    reg  [7:0]   quarter_low_q;
    reg  [6:0]   full_count_q [0:3];
    reg  [5:0]   half_count_q [0:3];
    reg  [4:0]   quarter_count_q;
    reg          quarter_above_open_q;
    reg          half_above_open_q;

    // result kinds, also one-hot per direction from the select. Row -1 is numbered all ones, and its half
    // blocks have no inner children
    wire result_full = result_valid && result_kind == KIND_FULL;
    wire result_half = result_half_hot[0] || result_half_hot[1];
    wire result_quarter = result_quarter_hot[0] || result_quarter_hot[1];

    always @(posedge clk) begin
        if (count_rst || stripe_start_q) begin
            full_low_q <= 10'd0;
            half_low_q <= 9'd0;
            quarter_low_q <= 8'd0;
            quarter_count_q <= 5'd0;
            quarter_above_open_q <= 1'b1;
            half_above_open_q <= 1'b1;
            for (n = 0; n < 4; n = n + 1) begin
                full_count_q[n] <= 7'd0;
                half_count_q[n] <= 6'd0;
            end
        end else begin
            // a finished row is cleared for the row four later, which cannot have results yet; half row -1
            // counts where row 3 will
            for (n = 0; n < 4; n = n + 1) begin
                if (full_count_q[n] == 7'd64 && full_low_q[1:0] == n[1:0])
                    full_count_q[n] <= 7'd0;
                else if (result_full && result_by[1:0] == n[1:0])
                    full_count_q[n] <= full_count_q[n] + 7'd1;
                if (half_count_q[n] == 6'd32 && (half_low_q[1:0] == n[1:0] || (half_above_open_q && n == 3)))
                    half_count_q[n] <= 6'd0;
                else if (result_half && result_by[1:0] == n[1:0])
                    half_count_q[n] <= half_count_q[n] + 6'd1;
            end
            if (full_count_q[full_low_q[1:0]] == 7'd64)
                full_low_q <= full_low_q + 10'd1;
            if (half_count_q[half_low_q[1:0]] == 6'd32)
                half_low_q <= half_low_q + 9'd1;
            if (half_count_q[3] == 6'd32)
                half_above_open_q <= 1'b0;
            if (quarter_count_q == 5'd16) begin
                quarter_count_q <= result_quarter ? 5'd1 : 5'd0;
                if (quarter_above_open_q)
                    quarter_above_open_q <= 1'b0;
                else
                    quarter_low_q <= quarter_low_q + 8'd1;
            end else if (result_quarter) begin
                quarter_count_q <= quarter_count_q + 5'd1;
            end
        end
    end

    // holds: lowest line a pending block row may still read, with the largest predictor
    wire [12:0] full_reach = {full_low_q, 3'd0};
    wire [11:0] half_reach = {half_low_q, 3'd0};
    wire [10:0] quarter_reach = {quarter_low_q, 3'd0};

    always @(posedge clk) begin
        if (count_rst || stripe_start_q || starting_q) begin
            hold_full <= 13'd0;
            hold_half <= 12'd0;
            hold_quarter <= 11'd0;
        end else begin
            hold_full <= (full_low_q >= full_rows) ? full_height : (full_reach > 13'd11) ? full_reach - 13'd11 : 13'd0;
            hold_half <= (half_low_q >= half_rows) ? half_height : (half_reach > 12'd5) ? half_reach - 12'd5 : 12'd0;
            hold_quarter <= (quarter_low_q >= quarter_rows) ? quarter_height
                            : (quarter_reach > 11'd2) ? quarter_reach - 11'd2 : 11'd0;
        end
    end

    // outer pointers and their readiness: a block row starts once the lines of its own worst-case window
    // and of its inner descendants' windows are complete, so an inner child never waits for lines
    reg  [2:0]   quarter_col_q;
    reg  [7:0]   quarter_row_q;
    reg  [3:0]   half_col_q;
    reg  [8:0]   half_row_q;
    reg  [4:0]   full_col_q;
    reg  [9:0]   full_row_q;

    // first ring slots, kept with the pointers: an outer half row h starts at line 8 h (mod 25) of the half
    // ring, an outer full row f at line pair 4 f (mod 24) of the full ring, quarter row q at line 8 q
    // (mod 25) of the quarter ring and its inner half children at line 16 q + 8 (mod 25); half row -1
    // reads line 0 alone
    reg  [4:0]   quarter_eighth_q;
    reg  [4:0]   quarter_row_slot_q;
    reg  [4:0]   half_row_slot_q;
    reg  [4:0]   full_row_slot_q;

    // the quarter pointer starts at row -1 (all ones), which with its inner children reads only quarter
    // lines 0 and 1 and half line 0; a quarter row starts on its own lines, the last round of each block
    // waits for the half lines of its inner children, and an inner half round for the full lines of its own
    // inner children. Row -1 has a flag of its own, cleared as its last block starts, because after row 254
    // of a stripe of 255 units the pointer is all ones again and then marks the end of the stripe.
    reg          quarter_row_above;

    // line needs of the pointers, registered with them
    reg  [12:0] quarter_need;
    reg  [12:0] half_need;
    reg  [12:0] half_full_need;
    reg  [12:0] full_need;
    reg  [12:0] quarter_need_less;
    reg  [12:0] half_need_less;
    reg  [12:0] half_full_need_less;
    reg  [12:0] full_need_less;

    // Line counts against the needs. The counts from the ingress and the pyramid are registered on
    // arrival, and per image and need one flop says that the count of two cycles before covered the need
    // and one that it did within one line. A change of the count's low bit since then shows that line,
    // so the test of this cycle's count is exact: a count grows by one line at most every ten cycles and
    // never passes the stripe height, which also serves a need beyond the stripe. The counts are the
    // quarter, half and full lines, mono before color; the pairs are the quarter need, the half need, the
    // full lines of the half row's children and the full need.
    wire [12:0]  line_input [0:5];
    reg  [12:0]  line_count_q [0:5];
    reg  [5:0]   line_low_q;
    wire [12:0]  line_need [0:7];
    wire [12:0]  line_need_less [0:7];
    wire [12:0]  line_height [0:7];
    wire [12:0]  line_height_less [0:7];
    reg  [7:0]   lines_covered_q;
    reg  [7:0]   lines_near_q;
    reg  [7:0]   lines_now;
    wire [7:0]   height_less = height32_q - 8'd1;

    assign line_input[0] = {2'd0, quarter_lines_mono};
    assign line_input[1] = {2'd0, quarter_lines_color};
    assign line_input[2] = {1'd0, half_lines_mono};
    assign line_input[3] = {1'd0, half_lines_color};
    assign line_input[4] = full_lines_mono;
    assign line_input[5] = full_lines_color;
    assign line_need[0] = quarter_need;
    assign line_need[1] = quarter_need;
    assign line_need[2] = half_need;
    assign line_need[3] = half_need;
    assign line_need[4] = half_full_need;
    assign line_need[5] = half_full_need;
    assign line_need[6] = full_need;
    assign line_need[7] = full_need;
    assign line_need_less[0] = quarter_need_less;
    assign line_need_less[1] = quarter_need_less;
    assign line_need_less[2] = half_need_less;
    assign line_need_less[3] = half_need_less;
    assign line_need_less[4] = half_full_need_less;
    assign line_need_less[5] = half_full_need_less;
    assign line_need_less[6] = full_need_less;
    assign line_need_less[7] = full_need_less;
    assign line_height[0] = {2'd0, quarter_height};
    assign line_height[1] = {2'd0, quarter_height};
    assign line_height[2] = {1'd0, half_height};
    assign line_height[3] = {1'd0, half_height};
    assign line_height[4] = full_height;
    assign line_height[5] = full_height;
    assign line_height[6] = full_height;
    assign line_height[7] = full_height;
    assign line_height_less[0] = {2'd0, height_less, 3'b111};
    assign line_height_less[1] = {2'd0, height_less, 3'b111};
    assign line_height_less[2] = {1'd0, height_less, 4'b1111};
    assign line_height_less[3] = {1'd0, height_less, 4'b1111};
    assign line_height_less[4] = {height_less, 5'b11111};
    assign line_height_less[5] = {height_less, 5'b11111};
    assign line_height_less[6] = {height_less, 5'b11111};
    assign line_height_less[7] = {height_less, 5'b11111};

    always @(posedge clk) begin
        for (n = 0; n < 6; n = n + 1) begin
            line_count_q[n] <= line_input[n];
            line_low_q[n] <= line_count_q[n][0];
        end
        for (n = 0; n < 8; n = n + 1) begin
            if (count_rst || stripe_start_q || starting_q) begin
                lines_covered_q[n] <= 1'b0;
                lines_near_q[n] <= 1'b0;
            end else begin
                lines_covered_q[n] <= line_count_q[(n < 6) ? n : n - 2] >= line_need[n]
                                      || line_count_q[(n < 6) ? n : n - 2] == line_height[n];
                lines_near_q[n] <= line_count_q[(n < 6) ? n : n - 2] >= line_need_less[n]
                                   || line_count_q[(n < 6) ? n : n - 2] == line_height_less[n];
            end
        end
    end

    always @* begin
        for (n = 0; n < 8; n = n + 1)
            lines_now[n] = lines_covered_q[n]
                           || (lines_near_q[n] && line_input[(n < 6) ? n : n - 2][0] != line_low_q[(n < 6) ? n : n - 2]);
    end

    wire        quarter_lines_ready = lines_now[0] && lines_now[1];
    wire        half_lines_ready = lines_now[2] && lines_now[3] && lines_now[4] && lines_now[5];
    wire        full_lines_ready = lines_now[6] && lines_now[7];

    // the rest of each pointer's readiness, registered below
    reg          quarter_ready_q;
    reg          half_ready_q;
    reg          full_ready_q;
    wire         half_ready = half_ready_q && half_lines_ready;
    wire         full_ready = full_ready_q && full_lines_ready;

    // job queues, one per direction, shared by half and full jobs in the order of their rounds
    reg  [1:0]   queue_count_q [0:1];
    reg          queue_head_q [0:1];
    reg          decide_head_q [0:1];
    reg  [1:0]   entry_first_q [0:1][0:1];
    reg  [3:0]   entry_window_q [0:1][0:1];
    reg  [3:0]   entry_refs_q [0:1][0:1];
    reg          entry_first_started_q [0:1][0:1];
    reg          entry_window_started_q [0:1][0:1];
    reg          entry_refs_started_q [0:1][0:1];
    reg          entry_issued_q [0:1][0:1];

    // a direction with a half job or a last quarter round whose result is still to come takes no other
    // job, so that the first inner child finds the queue and the first-row pair free at the result
    reg          parent_open_q [0:1];

    // children waiting for a queue entry, and outer jobs taken from the pointers
    reg  [1:0]   pend_full_q [0:1];
    wire [4:0]   pend_full_bx_q [0:1];
    wire [9:0]   pend_full_by_q [0:1];
    wire [7:0]   pend_full_px_q [0:1];
    wire [4:0]   pend_full_py_q [0:1];
    reg  [1:0]   pend_later_q [0:1];
    reg  [1:0]   pend_half_q [0:1];
    wire [4:0]   pend_half_bx_q [0:1];
    wire [9:0]   pend_half_by_q [0:1];
    wire [7:0]   pend_half_px_q [0:1];
    wire [4:0]   pend_half_py_q [0:1];
    wire [4:0]   pend_full_slot_q [0:1];
    wire [4:0]   pend_half_slot_q [0:1];
    reg          outer_valid_q [0:1];
    reg          outer_half_q [0:1];
    reg  [4:0]   outer_bx_q [0:1];
    reg  [9:0]   outer_by_q [0:1];
    reg  [7:0]   outer_px_q [0:1];
    reg  [4:0]   outer_py_q [0:1];
    reg  [4:0]   outer_slot_q;
    reg  [1:0]   half_jobs_q [0:1];

    // quarter windows: each direction searches one bank (FREE, ROUNDS) while the next block fills the
    // other (FREE, FILL, FILLED); blocks take the two banks in turn
    reg  [1:0]   set_state_q [0:1];
    reg  [1:0]   fill_state_q [0:1];
    reg          active_bank_q [0:1];
    reg          fill_bank_q;
    reg  [3:0]   set_refs_q [0:1];
    reg  [3:0]   set_round_q [0:1];
    reg  [3:0]   set_wait_q [0:1];
    reg  [2:0]   fill_round_q [0:1];
    reg  [3:0]   fill_row_q [0:1];
    reg  [6:0]   wrap_done_q [0:1];
    wire [2:0]   block_bx_q [0:1];
    wire [7:0]   block_by_q [0:1];
    wire [4:0]   block_slot_q [0:1];
    reg          descendant_lines_q [0:1];

    reg          pend_room_q [0:1];
    reg          outer_room_q;

    // the store's room, a cycle late (it only grows within a stripe)
    always @(posedge clk) begin
        if (count_rst || stripe_start_q)
            store_limit <= STORE_ROWS[9:0];
        else
            store_limit <= vec_hold + STORE_ROWS[9:0];
    end

    // a quarter block's last round also waits until the outer full row that reads the half vectors its
    // children overwrite has taken them, until the store has room for its grandchildren, so that the chain
    // of inner children is not held, and until the half lines of its inner children are complete, so that
    // they never wait for lines
    reg  [7:0]   search_by [0:1];
    reg          search_above [0:1];
    reg          last_room_q [0:1];
    reg          descendant_lines [0:1];
    wire         fill_above = &block_by_q[fill_bank_q];

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            search_by[d] = block_by_q[active_bank_q[d]];
            search_above[d] = &search_by[d];
            descendant_lines[d] = descendant_lines_q[active_bank_q[d]];
        end
    end

    assign room_limit = store_limit;

    // rounds
    reg          current_valid_q;
    reg  [1:0]   current_kind_q;
    reg          current_direction_q;
    reg  [3:0]   current_loads_q;
    reg  [3:0]   current_index_q;
    reg          current_entry_q;
    reg  [4:0]   current_bx_q;
    reg  [9:0]   current_by_q;
    reg  [4:0]   current_slot_q;
    reg  [7:0]   current_px_q;
    reg  [4:0]   current_py_q;
    reg          next_valid_q;
    reg  [1:0]   next_kind_q;
    reg          next_direction_q;
    reg  [3:0]   next_index_q;
    reg  [1:0]   next_wait_q;
    reg          last_direction_q;

    // streams: first rows, window rows and reference rows of each direction's jobs, quarter references
    reg          first_owned_q [0:1];
    reg          first_prop_q [0:1];
    reg  [3:0]   window_reserved_q [0:1];
    reg  [3:0]   refs_reserved_q [0:1];
    reg  [3:0]   window_count_q [0:1];
    reg  [3:0]   refs_count_q [0:1];
    reg  [W-1:0] window_tail_q [0:1];
    reg  [W-1:0] window_head_q [0:1];
    reg  [R-1:0] ref_tail_q [0:1];
    reg  [R-1:0] ref_head_q [0:1];

    reg          prop_pending_q [0:1];
    reg  [3:0]   prop_count_q [0:1];

    wire         stream_request [0:7];
    wire [7:0]   stream_address [0:7];
    wire         stream_odd [0:7];
    wire         stream_half [0:7];
    wire         stream_capture [0:7];
    wire         stream_merge [0:7];
    wire         stream_complete [0:7];
    wire [3:0]   stream_row [0:7];
    wire         stream_entry [0:7];
    wire         stream_ahead [0:7];
    wire [7:0]   stream_ahead_address [0:7];
    wire         stream_ahead_odd [0:7];
    wire         stream_busy [0:7];
    wire         stream_held_second [0:5];
    wire         stream_held_half [0:5];
    wire         stream_held_odd [0:5];
    reg          stream_grant [0:7];
    reg          stream_ahead_grant [0:7];
    reg          stream_room [0:7];
    reg          stream_start [0:7];
    reg          stream_start_entry [0:7];

    // commits: a first inner child goes straight from the result into its direction's queue; everything
    // else passes one at a time through the shared geometry unit
    wire [7:0]  child_px = {result_vx[6:0], 1'b0};
    wire [4:0]  child_py = {result_vy[3:0], 1'b0};
    reg         bypass [0:1];
    reg         bypass_half [0:1];
    reg         commit [0:1];
    reg         commit_slot [0:1];
    reg  [2:0]  pick;
    reg         pick_valid;
    reg  [2:0]  source;
    reg         source_direction;
    reg         source_valid;
    reg         pick_half;
    reg         pick_inner;
    reg  [4:0]  pick_bx;
    reg  [9:0]  pick_by;
    reg  [7:0]  pick_px;
    reg  [4:0]  pick_py;
    reg  [4:0]  pick_slot;
    reg  [4:0]  source_slot;
    reg         source_half;
    reg         source_inner;
    reg  [4:0]  source_bx;
    reg  [9:0]  source_by;
    reg  [7:0]  source_px;
    reg  [4:0]  source_py;
    reg         allow_full [0:1];
    reg         allow_half [0:1];
    reg         allow_outer [0:1];
    reg         pend_blocked [0:1];
    reg         half_turn [0:1];
    reg         not_started [0:1];


    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            half_turn[d] = (half_jobs_q[d] - half_jobs_q[1-d]) != 2'd1;
            not_started[d] = (queue_count_q[d] != 2'd0 && !entry_issued_q[d][decide_head_q[d]])
                             || (queue_count_q[d] == 2'd2 && !entry_issued_q[d][!decide_head_q[d]]);
            commit_slot[d] = queue_head_q[d] ^ queue_count_q[d][0];
            bypass[d] = 1'b0;
            bypass_half[d] = 1'b0;
            if (result_quarter_hot[d] && queue_count_q[d] != 2'd2 && !first_owned_q[d] && !stream_busy[d]) begin
                bypass[d] = 1'b1;
                bypass_half[d] = 1'b1;
            end
            if (result_child_hot[d] && queue_count_q[d] != 2'd2 && !first_owned_q[d] && !stream_busy[d])
                bypass[d] = 1'b1;
            allow_full[d] = !bypass[d] && queue_count_q[d] != 2'd2 && pend_full_q[d] != 2'd0 && !parent_open_q[d]
                            && pend_room_q[d];
            allow_half[d] = !bypass[d] && queue_count_q[d] != 2'd2 && pend_half_q[d] != 2'd0
                            && !parent_open_q[d] && half_turn[d];
            // full children held back by the store let an outer full job past, which may be the one that
            // frees their room
            pend_blocked[d] = pend_full_q[d] != 2'd0 && !pend_room_q[d];
            allow_outer[d] = !bypass[d] && queue_count_q[d] != 2'd2 && outer_valid_q[d]
                             && ((pend_full_q[d] == 2'd0 && pend_later_q[d] == 2'd0)
                                 || (pend_blocked[d] && !outer_half_q[d]))
                             && !(outer_half_q[d] && !outer_room_q)
                             && pend_half_q[d] == 2'd0 && !parent_open_q[d]
                             && !(set_state_q[d] == SET_ROUNDS && set_round_q[d] == 4'd10
                                  && last_room_q[d] && !pend_blocked[d] && descendant_lines[d])
                             && !result_quarter_hot[d] && !result_half_hot[d];
        end

        // priority: half children, full children, outer jobs; a pick is committed in the next cycle, when
        // the select's geometry unit is free and no result can go straight into a queue
        pick_valid = !shared_busy && !shared_busy_next && !result_valid && !source_valid;
        pick = 3'd0;
        if (allow_half[0])
            pick = 3'd2;
        else if (allow_half[1])
            pick = 3'd3;
        else if (allow_full[0])
            pick = 3'd0;
        else if (allow_full[1])
            pick = 3'd1;
        else if (allow_outer[0])
            pick = 3'd4;
        else if (allow_outer[1])
            pick = 3'd5;
        else
            pick_valid = 1'b0;
    end

    // The picked job's fields, selected by the priority's first two classes alone. An outer job is
    // picked only when no child is, and both directions' outer jobs share all fields but the predictor,
    // so only the predictor waits for the outer test.
    reg         pick_half_any;
    reg         pick_full_any;
    reg         half_side;
    reg         full_side;
    reg         outer_side;

    always @* begin
        pick_half_any = allow_half[0] || allow_half[1];
        pick_full_any = allow_full[0] || allow_full[1];
        half_side = !allow_half[0];
        full_side = !allow_full[0];
        outer_side = !allow_outer[0];
        pick_half = 1'b0;
        pick_inner = 1'b1;
        if (pick_half_any) begin
            pick_half = 1'b1;
            pick_bx = pend_half_q[half_side][0] ? pend_half_bx_q[half_side] : {pend_half_bx_q[half_side][4:1], 1'b1};
            pick_by = pend_half_by_q[half_side];
            pick_px = pend_half_px_q[half_side];
            pick_py = pend_half_py_q[half_side];
            pick_slot = pend_half_slot_q[half_side];
        end else if (pick_full_any) begin
            pick_bx = pend_full_q[full_side][0] ? pend_full_bx_q[full_side] : {pend_full_bx_q[full_side][4:1], 1'b1};
            pick_by = pend_full_by_q[full_side];
            pick_px = pend_full_px_q[full_side];
            pick_py = pend_full_py_q[full_side];
            pick_slot = pend_full_slot_q[full_side];
        end else begin
            pick_inner = 1'b0;
            pick_half = outer_half_q[0];
            pick_bx = outer_bx_q[0];
            pick_by = outer_by_q[0];
            pick_px = outer_px_q[outer_side];
            pick_py = outer_py_q[outer_side];
            pick_slot = outer_slot_q;
        end
    end

    // The fields are registered with the pick, so that the select's geometry unit starts from flops in
    // the commit cycle. They cannot change in between: a pick needs a cycle without a result or an
    // earlier pick, which are what load the waiting children, and an outer job is picked only while it
    // is valid, when no outer start can load it again. The registers load in every cycle, because
    // they are read only in the cycle after a pick.
    always @(posedge clk) begin
        if (count_rst || stripe_start_q)
            source_valid <= 1'b0;
        else
            source_valid <= pick_valid;
        source <= pick;
        source_half <= pick_half;
        source_inner <= pick_inner;
        source_bx <= pick_bx;
        source_by <= pick_by;
        source_px <= pick_px;
        source_py <= pick_py;
        source_slot <= pick_slot;
    end

    always @* begin
        source_direction = source[0];
        for (d = 0; d < 2; d = d + 1)
            commit[d] = bypass[d] || (source_valid && source_direction == d[0]);
    end

    assign shared_half = source_half;
    assign shared_bx = source_bx;
    assign shared_by = source_by;
    assign shared_px = source_px;
    assign shared_py = source_py;
    assign shared_slot = source_slot;


    // outer jobs: both directions take the block at once, with their predictors from the store; a ready
    // full row goes first, since the rows the warp waits for are full rows
    wire outer_free = !outer_valid_q[0] && !outer_valid_q[1];
    wire half_start = outer_free && half_ready && !result_quarter && !full_ready;
    wire full_start = outer_free && full_ready;
    // a block starts in the bank that no direction searches, once the previous block has left its fill
    wire start_bank = ~fill_bank_q;
    wire quarter_sets_free = fill_state_q[0] == SET_FREE && fill_state_q[1] == SET_FREE
                             && !(set_state_q[0] == SET_ROUNDS && active_bank_q[0] == start_bank)
                             && !(set_state_q[1] == SET_ROUNDS && active_bank_q[1] == start_bank);
    wire quarter_start = quarter_sets_free && quarter_ready_q && quarter_lines_ready && !result_quarter;

    // Pointer readiness from the state of the next cycle. A pointer and its line needs move only on
    // a start of their level, and no such start follows in the next cycle (an outer start sets
    // outer_valid_q, a quarter start sends both fill states to FILL), so these flops may still hold the
    // old row then. The parent rows, the half pointer that a quarter row waits for and the store's room
    // are taken as they will stand.
    wire [7:0]  quarter_low_next = quarter_low_q + {7'd0, quarter_count_q == 5'd16 && !quarter_above_open_q};
    wire        quarter_above_open_next = quarter_above_open_q && quarter_count_q != 5'd16;
    wire [8:0]  half_low_next = half_low_q + {8'd0, half_count_q[half_low_q[1:0]] == 6'd32};
    wire        half_above_open_next = half_above_open_q && half_count_q[3] != 6'd32;
    // The store's room grows by one row at most per cycle and falls only at a stripe start, when the
    // tests below are held in reset. So this cycle's room is the registered one or one more, which the
    // low bit of the store's count tells. Each test compares with the registered room and adds the
    // equal case under that bit at its end, because the count comes from the filter over a long wire.
    // The compares are kept as nets of their own, or the mapper folds the bit into their carry chains.
    wire        room_step = vec_hold[0] ^ store_limit[0] ^ STORE_ROWS[0];
    (* keep *) wire full_room_below = full_row_q < store_limit;
    (* keep *) wire full_room_equal = full_row_q == store_limit;
    wire [8:0]  half_row_later = half_row_q + 9'd2;
    wire        half_row_moves = half_start && half_col_q == 4'd15;
    wire        quarter_first_rows = quarter_row_above || quarter_row_q == 8'd0;
    wire        quarter_slot_now = quarter_first_rows || half_row_q >= half_rows || half_row_q > {quarter_row_q, 1'b0} - 9'd2;
    wire        quarter_slot_later = quarter_first_rows || half_row_later >= half_rows
                                     || half_row_later > {quarter_row_q, 1'b0} - 9'd2;
    wire        quarter_pending = active_q && (quarter_row_above || quarter_row_q < quarter_rows);
    wire        half_parent_done = (half_row_q == 9'd0) ? !quarter_above_open_next
                                                        : (quarter_low_next > half_row_q[8:1] - 8'd1);
    wire        half_slot_free = (half_row_q < 9'd2) || (full_row_q >= full_rows)
                                 || (full_row_q > {half_row_q, 1'b0} - 10'd2);
    wire        half_pending = active_q && half_row_q < half_rows;
    wire        full_parent_done = (full_row_q == 10'd0) ? !half_above_open_next
                                                         : (half_low_next > full_row_q[9:1] - 9'd1);
    wire        full_room = full_room_below || (room_step && full_room_equal);
    wire        full_pending = active_q && full_row_q < full_rows;

    always @(posedge clk) begin
        if (count_rst || stripe_start_q || starting_q) begin
            quarter_ready_q <= 1'b0;
            half_ready_q <= 1'b0;
            full_ready_q <= 1'b0;
        end else begin
            quarter_ready_q <= quarter_pending && (half_row_moves ? quarter_slot_later : quarter_slot_now);
            half_ready_q <= half_pending && half_parent_done && half_slot_free;
            full_ready_q <= full_pending && full_parent_done && full_room;
        end
    end

    // The first two waits of the last quarter round, registered from the next state: the full row
    // pointer after a start, the store's room and the searched block, which is the filling bank's while
    // a direction is free because that bank is the one it takes next. The row test is made for the
    // pointer as it stands and as a start would move it, and the start only picks.
    wire         full_row_moves = full_start && full_col_q == 5'd31;
    wire [9:0]   full_row_later = full_row_q + 10'd2;
    reg  [7:0]   room_by [0:1];
    reg          row_passed [0:1];
    reg          row_passed_later [0:1];
    (* keep *) reg room_below [0:1];
    (* keep *) reg room_equal [0:1];

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            room_by[d] = (set_state_q[d] == SET_FREE) ? block_by_q[fill_bank_q] : block_by_q[active_bank_q[d]];
            row_passed[d] = full_row_q >= full_rows || full_row_q > {room_by[d], 2'b00};
            row_passed_later[d] = full_row_later >= full_rows || full_row_later > {room_by[d], 2'b00};
            room_below[d] = {room_by[d], 2'b11} < store_limit;
            room_equal[d] = {room_by[d], 2'b11} == store_limit;
        end
    end

    always @(posedge clk) begin
        for (d = 0; d < 2; d = d + 1) begin
            if (count_rst || stripe_start_q || starting_q)
                last_room_q[d] <= 1'b0;
            else
                last_room_q[d] <= (&room_by[d])
                                  || (((row_passed[d] && !full_row_moves) || (row_passed_later[d] && full_row_moves))
                                      && (room_below[d] || (room_equal[d] && room_step)));
        end
    end

    // descendant lines of each bank's block; line counts only grow within a stripe, so the check may be a
    // cycle late
    reg  [12:0]  descendant_half_need [0:1];

    always @* begin
        for (n = 0; n < 2; n = n + 1) begin
            descendant_half_need[n] = {1'd0, block_by_q[n], 4'd0} + 13'd21;
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 2; n = n + 1) begin
            if (count_rst || stripe_start_q || (quarter_start && start_bank == n[0]))
                descendant_lines_q[n] <= 1'b0;
            else
                descendant_lines_q[n] <= (&block_by_q[n]) || half_all || {1'd0, half_done} >= descendant_half_need[n];
        end
    end

    assign quarter_read_slot = ~half_row_q[1];
    assign quarter_read_next = half_start && half_col_q[0];
    assign half_read_slot = ~full_row_q[1];
    assign half_read_next = full_start && full_col_q[0];

    always @(posedge clk) begin
        if (count_rst || stripe_start_q) begin
            quarter_col_q <= 3'd0;
            quarter_row_q <= 8'hFF;
            quarter_row_above <= 1'b1;
            half_col_q <= 4'd0;
            half_row_q <= 9'd0;
            full_col_q <= 5'd0;
            full_row_q <= 10'd0;
            quarter_eighth_q <= 5'd0;
            quarter_row_slot_q <= 5'd0;
            half_row_slot_q <= 5'd0;
            full_row_slot_q <= 5'd0;
            quarter_need <= 13'd2;
            half_need <= 13'd9;
            half_full_need <= 13'd27;
            full_need <= 13'd9;
            quarter_need_less <= 13'd1;
            half_need_less <= 13'd8;
            half_full_need_less <= 13'd26;
            full_need_less <= 13'd8;
        end else begin
            if (quarter_start) begin
                quarter_col_q <= quarter_col_q + 3'd1;
                if (quarter_col_q == 3'd7) begin
                    quarter_row_q <= quarter_row_q + 8'd1;
                    quarter_row_above <= 1'b0;
                    quarter_need <= {2'd0, quarter_row_q + 8'd1, 3'd0} + 13'd10;
                    quarter_need_less <= {2'd0, quarter_row_q + 8'd1, 3'd0} + 13'd9;
                    if (quarter_row_above) begin
                        quarter_eighth_q <= 5'd0;
                        quarter_row_slot_q <= 5'd8;
                    end else begin
                        quarter_eighth_q <= (quarter_eighth_q >= 5'd17) ? quarter_eighth_q - 5'd17 : quarter_eighth_q + 5'd8;
                        quarter_row_slot_q <= (quarter_row_slot_q >= 5'd9) ? quarter_row_slot_q - 5'd9
                                                                           : quarter_row_slot_q + 5'd16;
                    end
                end
            end
            if (half_start) begin
                half_col_q <= half_col_q + 4'd1;
                if (half_col_q == 4'd15) begin
                    half_row_q <= half_row_q + 9'd2;
                    half_need <= {1'd0, half_row_q + 9'd2, 3'd0} + 13'd13;
                    half_full_need <= {half_row_q + 9'd2, 4'd0} + 13'd27;
                    half_need_less <= {1'd0, half_row_q + 9'd2, 3'd0} + 13'd12;
                    half_full_need_less <= {half_row_q + 9'd2, 4'd0} + 13'd26;
                    half_row_slot_q <= (half_row_slot_q >= 5'd9) ? half_row_slot_q - 5'd9 : half_row_slot_q + 5'd16;
                end
            end
            if (full_start) begin
                full_col_q <= full_col_q + 5'd1;
                if (full_col_q == 5'd31) begin
                    full_row_q <= full_row_q + 10'd2;
                    full_need <= {full_row_q + 10'd2, 3'd0} + 13'd19;
                    full_need_less <= {full_row_q + 10'd2, 3'd0} + 13'd18;
                    full_row_slot_q <= (full_row_slot_q >= 5'd16) ? full_row_slot_q - 5'd16 : full_row_slot_q + 5'd8;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (count_rst || stripe_start_q) begin
            for (d = 0; d < 2; d = d + 1)
                outer_valid_q[d] <= 1'b0;
        end else begin
            for (d = 0; d < 2; d = d + 1) begin
                if (half_start || full_start)
                    outer_valid_q[d] <= 1'b1;
                else if (source_valid && source[2:1] == 2'd2 && source_direction == d[0])
                    outer_valid_q[d] <= 1'b0;
            end
        end
    end

    // The outer registers load on a start, which is decided late in its cycle, so their gate opens in
    // every cycle without an outer job and the start only picks what they load.
    reg  outer_open_q;
    wire outer_clk;

    always @(posedge clk) begin
        if (count_rst || stripe_start_q)
            outer_open_q <= 1'b1;
        else
            outer_open_q <= !(half_start || full_start)
                            && !(outer_valid_q[0] && !(source_valid && source == 3'd4))
                            && !(outer_valid_q[1] && !(source_valid && source == 3'd5));
    end

    clock_gate u_outer_gate (
        .clk         (clk),
        .enable      (outer_open_q | count_rst),
        .test_enable (scan_enable),
        .gated_clk   (outer_clk)
    );

    // The registers load in every cycle that the gate is open, and are read only while their job is
    // valid. A full start picks the full row's fields and every other cycle the half row's, so the half
    // start, whose half line counts come from the pyramid in the arm, stays out of the load.
    always @(posedge outer_clk) begin
        outer_slot_q <= full_start ? full_row_slot_q : half_row_slot_q;
        for (d = 0; d < 2; d = d + 1) begin
            outer_half_q[d] <= !full_start;
            outer_bx_q[d] <= full_start ? full_col_q : {1'b0, half_col_q};
            outer_by_q[d] <= full_start ? full_row_q : {1'b0, half_row_q};
            if (full_start) begin
                outer_px_q[d] <= {half_read_vector[11*d+6], half_read_vector[11*d +: 7]} << 1;
                outer_py_q[d] <= {half_read_vector[11*d+10], half_read_vector[11*d+7 +: 4]} << 1;
            end else begin
                outer_px_q[d] <= {quarter_read_vector[9*d+5], quarter_read_vector[9*d +: 6], 1'b0};
                outer_py_q[d] <= {quarter_read_vector[9*d+8], quarter_read_vector[9*d+6 +: 3], 1'b0};
            end
        end
    end

    // The room tests of the waiting full children and of an outer half job are registered. The room of the
    // next cycle is the registered one or one more (room_step), the outer row is the half row while
    // the outer gate is open, and a child's row is the one its register loads.
    always @(posedge clk) begin
        if (outer_open_q || count_rst)
            outer_room_q <= {half_row_q[8:0], 1'b1} < store_limit || ({half_row_q[8:0], 1'b1} == store_limit && room_step);
        else
            outer_room_q <= {outer_by_q[0][8:0], 1'b1} < store_limit || ({outer_by_q[0][8:0], 1'b1} == store_limit && room_step);
    end

    // children of a result, and queue bookkeeping
    wire retire [0:1];
    reg          load;
    reg  [3:0]   load_step;

    assign retire[0] = load && load_step == 4'd7 && current_kind_q != KIND_QUARTER && current_direction_q == 1'b0;
    assign retire[1] = load && load_step == 4'd7 && current_kind_q != KIND_QUARTER && current_direction_q == 1'b1;

    reg          begin_next;
    reg  [1:0]   first_arrive [0:1];
    reg          first_arrive_entry [0:1];
    reg          window_arrive [0:1];
    reg          window_arrive_entry [0:1];
    reg          refs_arrive [0:1];
    reg          refs_arrive_entry [0:1];
    reg          quarter_ref_arrive [0:1];
    reg          wrap_arrive [0:1];
    reg          wrap_grant [0:1];
    reg          round_pop [0:1];
    reg          quarter_last_decided [0:1];
    reg          begin_entry;

    always @(posedge clk) begin
        if (queue_rst || stripe_start_q) begin
            for (d = 0; d < 2; d = d + 1) begin
                queue_count_q[d] <= 2'd0;
                queue_head_q[d] <= 1'b0;
                parent_open_q[d] <= 1'b0;
                pend_full_q[d] <= 2'd0;
                pend_later_q[d] <= 2'd0;
                pend_half_q[d] <= 2'd0;
                half_jobs_q[d] <= 2'd0;
                for (e = 0; e < 2; e = e + 1) begin
                    entry_first_started_q[d][e] <= 1'b0;
                    entry_window_started_q[d][e] <= 1'b0;
                    entry_refs_started_q[d][e] <= 1'b0;
                    entry_issued_q[d][e] <= 1'b0;
                    entry_first_q[d][e] <= 2'd0;
                    entry_window_q[d][e] <= 4'd0;
                    entry_refs_q[d][e] <= 4'd0;
                end
            end
        end else begin
            for (d = 0; d < 2; d = d + 1) begin
                if (commit[d]) begin
                    entry_first_started_q[d][commit_slot[d]] <= bypass_start[d];
                    entry_window_started_q[d][commit_slot[d]] <= 1'b0;
                    entry_refs_started_q[d][commit_slot[d]] <= 1'b0;
                    entry_issued_q[d][commit_slot[d]] <= 1'b0;
                    entry_first_q[d][commit_slot[d]] <= 2'd0;
                    entry_window_q[d][commit_slot[d]] <= 4'd0;
                    entry_refs_q[d][commit_slot[d]] <= 4'd0;
                end
                if (stream_start[d] && !bypass_start[d])
                    entry_first_started_q[d][stream_start_entry[d]] <= 1'b1;
                if (stream_start[2+d])
                    entry_window_started_q[d][stream_start_entry[2+d]] <= 1'b1;
                if (stream_start[4+d])
                    entry_refs_started_q[d][stream_start_entry[4+d]] <= 1'b1;
                if (first_arrive[d] != 2'd0)
                    entry_first_q[d][first_arrive_entry[d]] <= entry_first_q[d][first_arrive_entry[d]] + 2'd1;
                if (window_arrive[d])
                    entry_window_q[d][window_arrive_entry[d]] <= entry_window_q[d][window_arrive_entry[d]] + 4'd1;
                if (refs_arrive[d])
                    entry_refs_q[d][refs_arrive_entry[d]] <= entry_refs_q[d][refs_arrive_entry[d]] + 4'd1;
                if (begin_next && next_kind_q != KIND_QUARTER && next_direction_q == d[0])
                    entry_issued_q[d][begin_entry] <= 1'b1;

                // an entry leaves the queue after its last load
                if (commit[d] && !retire[d])
                    queue_count_q[d] <= queue_count_q[d] + 2'd1;
                else if (!commit[d] && retire[d])
                    queue_count_q[d] <= queue_count_q[d] - 2'd1;
                if (retire[d])
                    queue_head_q[d] <= ~queue_head_q[d];

                if (result_half_hot[d] || result_quarter_hot[d])
                    parent_open_q[d] <= bypass_half[d];
                else if (quarter_last_decided[d] || (commit[d] && !bypass[d] && source_half))
                    parent_open_q[d] <= 1'b1;

                if (commit[d] && (bypass_half[d] || (!bypass[d] && source_half)))
                    half_jobs_q[d] <= half_jobs_q[d] + 2'd1;

                // the second child of a result, or both when the first could not go straight in
                // the second child of a result, or both when the first could not go straight in; the
                // children of two half blocks can wait, because a half child goes ahead of its sibling's
                // second full child
                if (result_parent_hot[d] && pend_full_q[d] == 2'd0)
                    pend_full_q[d] <= bypass[d] ? 2'b10 : 2'b11;
                else if (source_valid && source[2:1] == 2'd0 && source_direction == d[0] && !pend_full_q[d][0])
                    pend_full_q[d] <= pend_later_q[d];
                else if (source_valid && source[2:1] == 2'd0 && source_direction == d[0])
                    pend_full_q[d] <= 2'b10;
                if (result_parent_hot[d] && pend_full_q[d] != 2'd0)
                    pend_later_q[d] <= bypass[d] ? 2'b10 : 2'b11;
                else if (source_valid && source[2:1] == 2'd0 && source_direction == d[0] && !pend_full_q[d][0])
                    pend_later_q[d] <= 2'd0;
                if (result_quarter_hot[d])
                    pend_half_q[d] <= bypass[d] ? 2'b10 : 2'b11;
                else if (source_valid && source[2:1] == 2'd1 && source_direction == d[0])
                    pend_half_q[d] <= pend_half_q[d][0] ? 2'b10 : 2'b00;
            end
        end
    end

    // A copy of the queue heads for the round decision, placed apart from the queue's own loads. It is
    // kept so that synthesis does not merge it with the heads.
    (* keep *) always @(posedge clk) begin
        for (d = 0; d < 2; d = d + 1) begin
            if (queue_rst || stripe_start_q)
                decide_head_q[d] <= 1'b0;
            else if (retire[d])
                decide_head_q[d] <= ~decide_head_q[d];
        end
    end

    // waiting children, each bank on its own clock gate
    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : pending
            wire full_clk;
            wire later_clk;
            wire half_clk;
            wire take_result = result_parent_hot[g] && pend_full_q[g] == 2'd0;
            wire take_later = source_valid && source[2:1] == 2'd0 && source_direction == g && !pend_full_q[g][0];

            wire take_parent = result_parent_hot[g] && pend_full_q[g] != 2'd0;

            // the full and later gates open for any result or pick, and the late takes select the load
            clock_gate u_full_gate (
                .clk         (clk),
                .enable      (result_valid | source_valid | queue_rst),
                .test_enable (scan_enable),
                .gated_clk   (full_clk)
            );

            clock_gate u_later_gate (
                .clk         (clk),
                .enable      (result_valid | queue_rst),
                .test_enable (scan_enable),
                .gated_clk   (later_clk)
            );

            clock_gate u_half_gate (
                .clk         (clk),
                .enable      (result_quarter_row[g] | result_quarter_row[g+2] | queue_rst),
                .test_enable (scan_enable),
                .gated_clk   (half_clk)
            );

            reg  [4:0] full_bx_q;
            reg  [9:0] full_by_q;
            reg  [7:0] full_px_q;
            reg  [4:0] full_py_q;
            reg  [4:0] later_bx_q;
            reg  [9:0] later_by_q;
            reg  [7:0] later_px_q;
            reg  [4:0] later_py_q;
            reg  [4:0] half_bx_q;
            reg  [9:0] half_by_q;
            reg  [7:0] half_px_q;
            reg  [4:0] half_py_q;
            reg  [4:0] full_slot_q;
            reg  [4:0] later_slot_q;
            reg  [4:0] half_slot_q;

            wire [9:0] full_by_next = take_later ? later_by_q : take_result ? {result_by[8:0], 1'b1} : full_by_q;

            always @(posedge clk)
                pend_room_q[g] <= full_by_next < store_limit || (full_by_next == store_limit && room_step);

            always @(posedge full_clk) begin
                if (take_result || take_later || queue_rst) begin
                    full_bx_q <= take_later ? later_bx_q : {result_bx[3:0], 1'b0};
                    full_by_q <= take_later ? later_by_q : {result_by[8:0], 1'b1};
                    full_px_q <= take_later ? later_px_q : child_px;
                    full_py_q <= take_later ? later_py_q : child_py;
                    full_slot_q <= take_later ? later_slot_q : result_slot;
                end
            end

            always @(posedge later_clk) begin
                if (take_parent || queue_rst) begin
                    later_bx_q <= {result_bx[3:0], 1'b0};
                    later_by_q <= {result_by[8:0], 1'b1};
                    later_px_q <= child_px;
                    later_py_q <= child_py;
                    later_slot_q <= result_slot;
                end
            end

            always @(posedge half_clk) begin
                half_bx_q <= {1'b0, result_bx[2:0], 1'b0};
                half_by_q <= {result_by[8:0], 1'b1};
                half_px_q <= child_px;
                half_py_q <= child_py;
                half_slot_q <= result_slot;
            end

            assign pend_full_bx_q[g] = full_bx_q;
            assign pend_full_by_q[g] = full_by_q;
            assign pend_full_px_q[g] = full_px_q;
            assign pend_full_py_q[g] = full_py_q;
            assign pend_half_bx_q[g] = half_bx_q;
            assign pend_half_by_q[g] = half_by_q;
            assign pend_half_px_q[g] = half_px_q;
            assign pend_half_py_q[g] = half_py_q;
            assign pend_full_slot_q[g] = full_slot_q;
            assign pend_half_slot_q[g] = half_slot_q;
        end
    endgenerate

    // entry contents: the job and its geometry, written through the direction's commit bus into the gated
    // entry (index 2 d + e)
    reg  [84:0]  commit_data [0:1];

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            if (bypass[d])
                commit_data[d] = {bypass_half[d], 1'b1,
                                  bypass_half[d] ? {1'b0, result_bx[2:0], 1'b0} : {result_bx[3:0], 1'b0},
                                  {result_by[8:0], 1'b1},
                                  child_px, child_py, child_word, child_rotate, child_two, child_left, child_right,
                                  child_address, child_odd, child_top, child_bottom, child_ref_word, child_ref_rotate,
                                  child_ref_two, child_ref_address};
            else
                commit_data[d] = {source_half, source_inner, source_bx, source_by, source_px, source_py, unit_word,
                                  unit_rotate, unit_two, unit_left, unit_right, unit_address, unit_odd, unit_top,
                                  unit_bottom, unit_ref_word, unit_ref_rotate, unit_ref_two, unit_ref_address};
        end
    end

    wire         entry_half [0:3];
    wire         entry_inner [0:3];
    wire [4:0]   entry_bx [0:3];
    wire [9:0]   entry_by [0:3];
    wire [7:0]   entry_px [0:3];
    wire [4:0]   entry_py [0:3];
    wire [3:0]   entry_word [0:3];
    wire [5:0]   entry_rotate [0:3];
    wire         entry_two [0:3];
    wire [3:0]   entry_left [0:3];
    wire [3:0]   entry_right [0:3];
    wire [7:0]   entry_address [0:3];
    wire         entry_odd [0:3];
    wire [3:0]   entry_top [0:3];
    wire [3:0]   entry_bottom [0:3];
    wire [3:0]   entry_ref_word [0:3];
    wire [5:0]   entry_ref_rotate [0:3];
    wire         entry_ref_two [0:3];
    wire [7:0]   entry_ref_address [0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : entry
            wire        entry_clk;
            reg  [84:0] entry_q;
            // a commit needs a result or a pick, so the gate opens on those and the commit selects the load
            clock_gate u_gate (
                .clk         (clk),
                .enable      (result_valid | source_valid | queue_rst),
                .test_enable (scan_enable),
                .gated_clk   (entry_clk)
            );
            always @(posedge entry_clk)
                if ((commit[k/2] && commit_slot[k/2] == k % 2) || queue_rst)
                    entry_q <= commit_data[k/2];
            assign entry_half[k] = entry_q[84];
            assign entry_inner[k] = entry_q[83];
            assign entry_bx[k] = entry_q[82:78];
            assign entry_by[k] = entry_q[77:68];
            assign entry_px[k] = entry_q[67:60];
            assign entry_py[k] = entry_q[59:55];
            assign entry_word[k] = entry_q[54:51];
            assign entry_rotate[k] = entry_q[50:45];
            assign entry_two[k] = entry_q[44];
            assign entry_left[k] = entry_q[43:40];
            assign entry_right[k] = entry_q[39:36];
            assign entry_address[k] = entry_q[35:28];
            assign entry_odd[k] = entry_q[27];
            assign entry_top[k] = entry_q[26:23];
            assign entry_bottom[k] = entry_q[22:19];
            assign entry_ref_word[k] = entry_q[18:15];
            assign entry_ref_rotate[k] = entry_q[14:9];
            assign entry_ref_two[k] = entry_q[8];
            assign entry_ref_address[k] = entry_q[7:0];
        end
    endgenerate

    // stream starts: the oldest entry that still needs the stream; the first rows of a child straight
    // from the result
    reg  [3:0]   certain_pops [0:1];
    reg          queue_first_start [0:1];
    reg          queue_first_entry [0:1];

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            bypass_start[d] = 1'b0;
            stream_start[d] = 1'b0;
            stream_start_entry[d] = queue_head_q[d];
            queue_first_start[d] = 1'b0;
            queue_first_entry[d] = queue_head_q[d];
            stream_start[2+d] = 1'b0;
            stream_start_entry[2+d] = queue_head_q[d];
            stream_start[4+d] = 1'b0;
            stream_start_entry[4+d] = queue_head_q[d];
            if (!first_owned_q[d] && !stream_busy[d]) begin
                for (n = 1; n >= 0; n = n - 1) begin
                    if (queue_count_q[d] > n[1:0] && !entry_first_started_q[d][queue_head_q[d] ^ n[0]]) begin
                        stream_start[d] = 1'b1;
                        stream_start_entry[d] = queue_head_q[d] ^ n[0];
                    end
                end
                queue_first_start[d] = stream_start[d];
                queue_first_entry[d] = stream_start_entry[d];
                if (!stream_start[d] && bypass[d]) begin
                    stream_start[d] = 1'b1;
                    stream_start_entry[d] = commit_slot[d];
                    bypass_start[d] = 1'b1;
                end
            end
            if (!stream_busy[2+d]) begin
                for (n = 1; n >= 0; n = n - 1) begin
                    if (queue_count_q[d] > n[1:0] && !entry_window_started_q[d][queue_head_q[d] ^ n[0]]) begin
                        stream_start[2+d] = 1'b1;
                        stream_start_entry[2+d] = queue_head_q[d] ^ n[0];
                    end
                end
            end
            if (!stream_busy[4+d]) begin
                for (n = 1; n >= 0; n = n - 1) begin
                    if (queue_count_q[d] > n[1:0] && !entry_refs_started_q[d][queue_head_q[d] ^ n[0]]) begin
                        stream_start[4+d] = 1'b1;
                        stream_start_entry[4+d] = queue_head_q[d] ^ n[0];
                    end
                end
            end
            stream_start[6+d] = quarter_start;
            stream_start_entry[6+d] = 1'b0;

            // a row asked for now is written four cycles later, after the loads whose rows are already in
            // both rings have taken their rows out. A load therefore never reads a slot that is written in
            // the same cycle with a row of a later load, and the window hands a row that arrives just in
            // time for its load straight from the extractor
            certain_pops[d] = 4'd0;
            if (current_valid_q && current_kind_q != KIND_QUARTER && current_direction_q == d[0]) begin
                if (window_count_q[d] >= 4'd3 && refs_count_q[d] >= 4'd3 && current_loads_q <= 4'd5)
                    certain_pops[d] = 4'd3;
                else if (window_count_q[d] >= 4'd2 && refs_count_q[d] >= 4'd2 && current_loads_q <= 4'd6)
                    certain_pops[d] = 4'd2;
                else if (window_count_q[d] >= 4'd1 && refs_count_q[d] >= 4'd1)
                    certain_pops[d] = 4'd1;
            end
            stream_room[d] = 1'b1;
            stream_room[2+d] = window_reserved_q[d] < W[3:0] + certain_pops[d];
            stream_room[4+d] = refs_reserved_q[d] < R[3:0] + certain_pops[d];
            stream_room[6+d] = 1'b1;
        end
    end

    // stream start fields: a child's first rows take the geometry from the select
    reg          start_half [0:7];
    reg  [3:0]   start_word [0:7];
    reg          start_two [0:7];
    reg  [7:0]   start_address [0:7];
    reg          start_odd [0:7];
    reg  [3:0]   start_top [0:7];
    reg  [3:0]   start_bottom [0:7];
    reg          start_pick;
    wire [3:0]   quarter_ref_word;
    wire [5:0]   quarter_ref_rotate;
    reg  [7:0]   quarter_ref_address_q;
    reg  [3:0]   quarter_ref_word_q;
    reg  [7:0]   quarter_first_address_q;
    reg  [7:0]   quarter_start_base_q;
    reg  [7:0]   wrap_base_q [0:1][0:1];
    wire [7:0]   quarter_window_base_q [0:1];
    wire [3:0]   quarter_top_q [0:1];
    wire [3:0]   quarter_bottom_q [0:1];

    wire [9:0]   quarter_ref_bits = {1'd0, block_bx_q[fill_bank_q], 6'd0} + {3'd0, block_bx_q[fill_bank_q], 4'd0};
    assign quarter_ref_word = quarter_ref_word_q;
    assign quarter_ref_rotate = {2'd0, quarter_ref_bits[5:2]};

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            for (s = 0; s < 3; s = s + 1) begin
                start_pick = stream_start_entry[2*s+d];
                if (s == 2) begin
                    start_half[2*s+d] = entry_half[2*d+start_pick];
                    start_word[2*s+d] = entry_ref_word[2*d+start_pick];
                    start_two[2*s+d] = entry_ref_two[2*d+start_pick];
                    start_address[2*s+d] = entry_ref_address[2*d+start_pick];
                    start_odd[2*s+d] = 1'b0;
                    start_top[2*s+d] = {&entry_by[2*d+start_pick], 3'd0};
                    start_bottom[2*s+d] = 4'd15;
                end else begin
                    start_half[2*s+d] = entry_half[2*d+start_pick];
                    start_word[2*s+d] = entry_word[2*d+start_pick];
                    start_two[2*s+d] = entry_two[2*d+start_pick];
                    start_address[2*s+d] = entry_address[2*d+start_pick];
                    start_odd[2*s+d] = entry_odd[2*d+start_pick];
                    start_top[2*s+d] = entry_top[2*d+start_pick];
                    start_bottom[2*s+d] = entry_bottom[2*d+start_pick];
                end
            end
            if (bypass_start[d]) begin
                start_half[d] = bypass_half[d];
                start_word[d] = child_word;
                start_two[d] = child_two;
                start_address[d] = child_address;
                start_odd[d] = child_odd;
                start_top[d] = child_top;
                start_bottom[d] = child_bottom;
            end
            start_half[6+d] = 1'b1;
            start_word[6+d] = quarter_ref_word;
            start_two[6+d] = 1'b1;
            start_address[6+d] = quarter_ref_address_q;
            start_odd[6+d] = 1'b0;
            start_top[6+d] = 4'd0;
            start_bottom[6+d] = 4'd15;
        end
    end

    genvar gs;
    generate
        for (gs = 0; gs < 6; gs = gs + 1) begin : stream
            search_stream #(
                .FIRST ((gs / 2 == 1) ? 2 : 0),
                .LAST  ((gs / 2 == 0) ? 1 : (gs / 2 == 1) ? 9 : 7),
                .CLAMP ((gs / 2 < 2) ? 1 : 2)
            ) u_stream (
                .clk           (clk),
                .rst           (queue_rst || stripe_start_q),
                .start         (stream_start[gs]),
                .start_entry   (stream_start_entry[gs]),
                .start_half    (start_half[gs]),
                .start_word    (start_word[gs]),
                .start_two     (start_two[gs]),
                .start_address (start_address[gs]),
                .start_odd     (start_odd[gs]),
                .start_top     (start_top[gs]),
                .start_bottom  (start_bottom[gs]),
                .room          (stream_room[gs]),
                .grant         (stream_grant[gs]),
                .ahead_grant   (stream_ahead_grant[gs]),
                .request       (stream_request[gs]),
                .address       (stream_address[gs]),
                .odd_line      (stream_odd[gs]),
                .half          (stream_half[gs]),
                .capture       (stream_capture[gs]),
                .merge         (stream_merge[gs]),
                .complete      (stream_complete[gs]),
                .row           (stream_row[gs]),
                .entry         (stream_entry[gs]),
                .ahead_request (stream_ahead[gs]),
                .ahead_address (stream_ahead_address[gs]),
                .ahead_odd     (stream_ahead_odd[gs]),
                .busy          (stream_busy[gs]),
                .held_second   (stream_held_second[gs]),
                .held_half     (stream_held_half[gs]),
                .held_odd      (stream_held_odd[gs])
            );
        end

        // quarter references: eight rows of two words each, consecutive ring lines (all line 0 in row -1);
        // like a stream, the first word leaves in the cycle of the start
        for (gs = 6; gs < 8; gs = gs + 1) begin : quarter_refs
            reg        busy_q;
            reg        second_q;
            reg  [2:0] row_q;
            reg  [7:0] base_q;
            reg  [3:0] word_q;
            wire       second = !stream_start[gs] && second_q;
            wire [2:0] row_now = stream_start[gs] ? 3'd0 : row_q;
            wire [7:0] base_now = stream_start[gs] ? start_address[gs] : base_q;
            wire [3:0] word_now = stream_start[gs] ? start_word[gs] : word_q;
            wire [7:0] address_next = base_q + {4'd0, word_q} + {7'd0, second_q};

            always @(posedge clk) begin
                if (queue_rst || stripe_start_q) begin
                    busy_q <= 1'b0;
                    second_q <= 1'b0;
                end else if (stream_grant[gs]) begin
                    second_q <= !second;
                    busy_q <= !(second && row_now == 3'd7);
                end else if (stream_start[gs]) begin
                    busy_q <= 1'b1;
                    second_q <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (stream_start[gs] || stream_grant[gs]) begin
                    row_q <= row_now + {2'd0, stream_grant[gs] && second};
                    if (stream_grant[gs] && second && !fill_above)
                        base_q <= (base_now == 8'd240) ? 8'd0 : base_now + 8'd10;
                    else
                        base_q <= base_now;
                    word_q <= word_now;
                end
            end

            assign stream_request[gs] = stream_start[gs] || busy_q;
            assign stream_address[gs] = stream_start[gs] ? quarter_first_address_q : address_next;
            assign stream_odd[gs] = 1'b0;
            assign stream_half[gs] = 1'b1;
            assign stream_capture[gs] = !second;
            assign stream_merge[gs] = second;
            assign stream_complete[gs] = second;
            assign stream_row[gs] = {1'b0, row_now};
            assign stream_entry[gs] = 1'b0;
            assign stream_ahead[gs] = 1'b0;
            assign stream_ahead_address[gs] = 8'd0;
            assign stream_ahead_odd[gs] = 1'b0;
            assign stream_busy[gs] = busy_q;
        end
    endgenerate

    // quarter wraps: the three pixels appended to every row for the next round, rows in order, one word each
    reg  [3:0]   wrap_row [0:1];
    reg  [15:0]  round_geometry_q [0:1];
    reg  [15:0]  fill_geometry_q [0:1];
    reg  [11:0]  wrap_geometry_now [0:1];
    reg  [5:0]   wrap_shift [0:1];
    reg          wrap_reuse [0:1];
    reg          round_reuse_q [0:1];
    reg          fill_reuse_q [0:1];
    reg  [5:0]   wrap_pick [0:1];
    reg          round_wrap [0:1];
    reg          fill_wrap [0:1];
    reg          wrap_bank [0:1];
    reg  [7:0]   wrap_next_base [0:1];
    reg  [7:0]   wrap_address [0:1];

    // word of the last of the three pixels that round k appends to a row of block column bx
    function automatic [3:0] wrap_word_of;
        input [2:0] bx;
        input [4:0] round;
        reg   [10:0] column;
        reg   [5:0]  start;
        reg   [9:0]  last_bit;
        begin
            column = {5'd0, bx, 3'd0} + {{6{round[4]}}, round} + {{5{round[4]}}, round, 1'b0} - 11'd6;
            if (column[10])
                start = 6'd0;
            else if (column > 11'd61)
                start = 6'd61;
            else
                start = column[5:0];
            last_bit = {1'b0, start, 3'd0} + {3'd0, start, 1'b0} + 10'd29;
            wrap_word_of = last_bit[9:6];
        end
    endfunction

    // the same round's word, the shift of the new pixels and their picks, held for the round or the
    // fill round; the new pixels start in the kept word unless a new word was read and holds them all
    function automatic [15:0] wrap_geometry;
        input [2:0] bx;
        input [4:0] round;
        input       reuse;
        reg   [10:0] column;
        reg   [5:0]  start;
        reg   [9:0]  bits;
        reg   [9:0]  last_bit;
        reg   [10:0] pixel;
        reg   [5:0]  clamped;
        reg   [5:0]  pick;
        integer      q;
        begin
            column = {5'd0, bx, 3'd0} + {{6{round[4]}}, round} + {{5{round[4]}}, round, 1'b0} - 11'd6;
            if (column[10])
                start = 6'd0;
            else if (column > 11'd61)
                start = 6'd61;
            else
                start = column[5:0];
            bits = {1'b0, start, 3'd0} + {3'd0, start, 1'b0};
            last_bit = bits + 10'd29;
            for (q = 0; q < 3; q = q + 1) begin
                pixel = column + q[10:0];
                clamped = pixel[10] ? 6'd0 : (pixel > 11'd63) ? 6'd63 : pixel[5:0];
                pick[2*q +: 2] = clamped[1:0] - start[1:0];
            end
            wrap_geometry = {last_bit[9:6], bits[9:6] == last_bit[9:6] && !reuse, bits[5:1], pick};
        end
    endfunction

    // A row keeps the word of the previous wrap, so a round whose new pixels end in that word reads
    // nothing; the first wrap of a fill always reads. All wraps of a round share the answer and the
    // geometry. Both are planned two cycles ahead for the next round and fill round, the block column,
    // round and kept word registered first, from registers that change only with a decision, a fill
    // round or a quarter start, and a direction's next decision or fill round comes at least twelve wraps
    // later. A free direction plans the first round of the filling bank, which it takes once the fill is
    // complete.
    reg  [2:0]   plan_bx_q [0:1];
    reg  [4:0]   plan_round_q [0:1];
    reg  [2:0]   fill_bx_q;
    reg  [2:0]   fill_round_plan_q [0:1];
    reg  [3:0]   fill_word_q [0:1];
    reg          plan_reuse [0:1];
    reg          fill_plan_reuse [0:1];
    reg  [15:0]  round_plan_q [0:1];
    reg          round_plan_reuse_q [0:1];
    reg  [15:0]  fill_plan_q [0:1];
    reg          fill_plan_reuse_q [0:1];
    reg  [15:0]  start_plan_q;

    always @(posedge clk) begin
        for (d = 0; d < 2; d = d + 1) begin
            plan_bx_q[d] <= (set_state_q[d] == SET_FREE) ? block_bx_q[fill_bank_q] : block_bx_q[active_bank_q[d]];
            plan_round_q[d] <= (set_state_q[d] == SET_FREE) ? 5'd0 : {1'b0, set_round_q[d]};
            fill_round_plan_q[d] <= fill_round_q[d];
            fill_word_q[d] <= fill_geometry_q[d][15:12];
        end
        fill_bx_q <= block_bx_q[fill_bank_q];
    end

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            plan_reuse[d] = wrap_word_of(plan_bx_q[d], plan_round_q[d])
                            == wrap_word_of(plan_bx_q[d], plan_round_q[d] - 5'd1);
            fill_plan_reuse[d] = wrap_word_of(fill_bx_q, {2'b00, fill_round_plan_q[d]} - 5'd4) == fill_word_q[d];
        end
    end

    always @(posedge clk) begin
        for (d = 0; d < 2; d = d + 1) begin
            round_plan_q[d] <= wrap_geometry(plan_bx_q[d], plan_round_q[d], plan_reuse[d]);
            round_plan_reuse_q[d] <= plan_reuse[d];
            fill_plan_q[d] <= wrap_geometry(fill_bx_q, {2'b00, fill_round_plan_q[d]} - 5'd4, fill_plan_reuse[d]);
            fill_plan_reuse_q[d] <= fill_plan_reuse[d];
        end
        start_plan_q <= wrap_geometry(quarter_col_q, 5'd0 - 5'd5, 1'b0);
    end

    // the wraps of a running block go before those of the filling one
    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            round_wrap[d] = set_state_q[d] == SET_ROUNDS && set_wait_q[d] != 4'd0;
            fill_wrap[d] = fill_state_q[d] == SET_FILL && fill_round_q[d] != 3'd5;
            if (round_wrap[d]) begin
                wrap_bank[d] = active_bank_q[d];
                wrap_row[d] = 4'd12 - set_wait_q[d];
                wrap_reuse[d] = round_reuse_q[d];
                wrap_geometry_now[d] = round_geometry_q[d][11:0];
            end else begin
                wrap_bank[d] = fill_bank_q;
                wrap_row[d] = fill_row_q[d];
                wrap_reuse[d] = fill_reuse_q[d];
                wrap_geometry_now[d] = fill_geometry_q[d][11:0];
            end
            // both sums are formed before the round's wrap is known
            wrap_address[d] = round_wrap[d] ? wrap_base_q[d][active_bank_q[d]] + {4'd0, round_geometry_q[d][15:12]}
                                            : wrap_base_q[d][fill_bank_q] + {4'd0, fill_geometry_q[d][15:12]};
            wrap_shift[d] = wrap_geometry_now[d][11:6];
            wrap_pick[d] = wrap_geometry_now[d][5:0];

            // ring address of the next row: rows above the stripe read line 0, rows below it the last line
            if (wrap_row[d] == 4'd11)
                wrap_next_base[d] = quarter_window_base_q[wrap_bank[d]];
            else if (wrap_row[d] < quarter_top_q[wrap_bank[d]] || wrap_row[d] >= quarter_bottom_q[wrap_bank[d]])
                wrap_next_base[d] = wrap_base_q[d][wrap_bank[d]];
            else
                wrap_next_base[d] = (wrap_base_q[d][wrap_bank[d]] == 8'd240) ? 8'd0 : wrap_base_q[d][wrap_bank[d]] + 8'd10;
        end
    end

    // quarter block geometry: lines from 8 by - 2, references from line 8 by
    wire [4:0]  quarter_above = (quarter_eighth_q >= 5'd2) ? quarter_eighth_q - 5'd2 : quarter_eighth_q + 5'd23;

    // The ring addresses of the next quarter block are registered from the pointer. The pointer moves
    // only on a quarter start, which sends both fill states to FILL, so no start can come in the cycle
    // in which these flops still hold the old row.
    wire [9:0]  quarter_start_bits = {1'd0, quarter_col_q, 6'd0} + {3'd0, quarter_col_q, 4'd0};
    wire [7:0]  quarter_ref_address = quarter_row_above ? 8'd0
                                      : {quarter_eighth_q, 3'b000} + {2'b00, quarter_eighth_q, 1'b0};

    always @(posedge clk) begin
        if (queue_rst || stripe_start_q) begin
            quarter_ref_address_q <= 8'd0;
            quarter_ref_word_q <= 4'd0;
            quarter_first_address_q <= 8'd0;
            quarter_start_base_q <= 8'd0;
        end else begin
            quarter_ref_address_q <= quarter_ref_address;
            quarter_ref_word_q <= quarter_start_bits[9:6];
            quarter_first_address_q <= quarter_ref_address + {4'd0, quarter_start_bits[9:6]};
            quarter_start_base_q <= (quarter_row_q == 8'd0 || quarter_row_above) ? 8'd0
                                    : {quarter_above, 3'b000} + {2'b00, quarter_above, 1'b0};
        end
    end

    genvar gb;
    generate
        for (gb = 0; gb < 2; gb = gb + 1) begin : block
            wire block_clk;

            // the gate opens on the bank alone, and the late quarter start picks the load at the data pins
            clock_gate u_block_gate (
                .clk         (clk),
                .enable      ((start_bank == gb) | queue_rst),
                .test_enable (scan_enable),
                .gated_clk   (block_clk)
            );

            reg  [2:0] bx_q;
            reg  [7:0] by_q;
            reg  [4:0] slot_q;
            reg  [7:0] window_base_q;
            reg  [3:0] top_q;
            reg  [3:0] bottom_q;

            always @(posedge block_clk) begin
                if (quarter_start || queue_rst) begin
                    bx_q <= quarter_col_q;
                    by_q <= quarter_row_q;
                    slot_q <= quarter_row_slot_q;
                    window_base_q <= quarter_start_base_q;
                    top_q <= quarter_row_above ? 4'd10 : (quarter_row_q == 8'd0) ? 4'd2 : 4'd0;
                    bottom_q <= (quarter_row_q == quarter_rows - 8'd1) ? 4'd9 : 4'd15;
                end
            end

            assign block_bx_q[gb] = bx_q;
            assign block_by_q[gb] = by_q;
            assign block_slot_q[gb] = slot_q;
            assign quarter_window_base_q[gb] = window_base_q;
            assign quarter_top_q[gb] = top_q;
            assign quarter_bottom_q[gb] = bottom_q;
        end
    endgenerate

    // Full lines of each entry's inner children, tested as for the pointers. The need 16 by + 27 is
    // compared as the row above it (by + 1) against the count's upper bits and 11 against its low four,
    // with the row registered per entry. An entry's flops clear for two cycles once it is written, and
    // its round is first tested after its first two rows are in, at least five cycles after the write,
    // so the test is exact whenever it is used.
    reg  [9:0]   grandchild_row_q [0:3];
    reg  [3:0]   entry_written_q;
    reg          grandchild_free [0:3];
    reg  [1:0]   grandchild_covered_q [0:3];
    reg  [1:0]   grandchild_near_q [0:3];
    reg          grandchild_above [0:3][0:1];
    reg          grandchild_level [0:3][0:1];
    reg          grandchild_now [0:3];

    always @* begin
        for (e = 0; e < 4; e = e + 1) begin
            grandchild_free[e] = !entry_half[e] || !entry_inner[e] || (&entry_by[e]);
            grandchild_now[e] = 1'b1;
            for (i = 0; i < 2; i = i + 1) begin
                grandchild_above[e][i] = {1'b0, line_count_q[4+i][12:4]} > grandchild_row_q[e];
                grandchild_level[e][i] = {1'b0, line_count_q[4+i][12:4]} == grandchild_row_q[e];
                grandchild_now[e] = grandchild_now[e]
                                    && (grandchild_covered_q[e][i]
                                        || (grandchild_near_q[e][i] && line_input[4+i][0] != line_low_q[4+i]));
            end
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            grandchild_row_q[e] <= {1'b0, entry_by[e][8:0]} + 10'd1;
            if (queue_rst)
                entry_written_q[e] <= 1'b0;
            else
                entry_written_q[e] <= commit[e/2] && commit_slot[e/2] == e[0];
            for (i = 0; i < 2; i = i + 1) begin
                if (queue_rst || stripe_start_q || starting_q || (commit[e/2] && commit_slot[e/2] == e[0]) || entry_written_q[e]) begin
                    grandchild_covered_q[e][i] <= 1'b0;
                    grandchild_near_q[e][i] <= 1'b0;
                end else begin
                    grandchild_covered_q[e][i] <= grandchild_free[e] || grandchild_above[e][i]
                                                  || (grandchild_level[e][i] && line_count_q[4+i][3:0] >= 4'd11)
                                                  || line_count_q[4+i] == full_height;
                    grandchild_near_q[e][i] <= grandchild_free[e] || grandchild_above[e][i]
                                               || (grandchild_level[e][i] && line_count_q[4+i][3:0] >= 4'd10)
                                               || line_count_q[4+i] == line_height_less[4];
                end
            end
        end
    end

    // round decisions: a quarter round is decided three cycles before its first load, which is when the
    // read for the wrap at that load must leave; other rounds may start in the cycle after
    reg          refine_candidate [0:1];
    reg          grandchild_lines [0:1];
    reg          refine_entry [0:1];
    reg  [1:0]   refine_class [0:1];
    reg          quarter_candidate [0:1];
    reg          current_settled;
    reg          decide;
    reg  [1:0]   decide_kind;
    reg          decide_direction;
    reg  [1:0]   best_class;
    reg  [1:0]   class_of [0:3];
    reg          head_pick;
    reg          decide_quarter;

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            refine_entry[d] = entry_issued_q[d][decide_head_q[d]] ? ~decide_head_q[d] : decide_head_q[d];
            head_pick = refine_entry[d];
            // an inner half round waits for the full lines of its inner children, whose fetch follows its
            // result at once; the next quarter block searches meanwhile
            grandchild_lines[d] = grandchild_now[2*d+head_pick];
            refine_candidate[d] = queue_count_q[d] > {1'b0, entry_issued_q[d][decide_head_q[d]]}
                                  && entry_first_q[d][head_pick] == 2'd2 && grandchild_lines[d]
                                  && entry_window_q[d][head_pick] >= (entry_half[2*d+head_pick] ? HALF_READY : FULL_READY)
                                  && entry_refs_q[d][head_pick] >= (entry_half[2*d+head_pick] ? HALF_READY : FULL_READY)
                                  && !(next_valid_q && next_kind_q != KIND_QUARTER && next_direction_q == d[0]);
            // an inner round whose rows are not all in goes after the quarter rounds, which have theirs at
            // hand, so that its rows arrive while the engines work
            refine_class[d] = (!entry_inner[2*d+head_pick] || entry_window_q[d][head_pick] != 4'd8
                               || entry_refs_q[d][head_pick] != 4'd8) ? CLASS_OUTER
                              : entry_half[2*d+head_pick] ? CLASS_INNER_HALF : CLASS_INNER_FULL;
            quarter_candidate[d] = set_state_q[d] == SET_ROUNDS && set_round_q[d] <= 4'd10 && set_wait_q[d] == 4'd0
                                   && (d == 0 || set_state_q[0] != SET_ROUNDS || active_bank_q[0] != active_bank_q[1]
                                       || set_round_q[1] < set_round_q[0] || set_round_q[0] == 4'd11)
                                   && !(next_valid_q && next_kind_q == KIND_QUARTER)
                                   && !(set_round_q[d] == 4'd10
                                        && (not_started[d] || first_owned_q[d] || stream_busy[d] || parent_open_q[d]
                                            || source_valid
                                            || pend_half_q[d] != 2'd0 || pend_full_q[d] != 2'd0 || pend_later_q[d] != 2'd0
                                            || !last_room_q[d] || !descendant_lines[d]));
        end
        // a running round must finish its loads before the decided one starts
        if (!current_valid_q)
            current_settled = 1'b1;
        else if (current_kind_q == KIND_QUARTER)
            current_settled = current_loads_q >= 4'd4;
        else
            current_settled = current_loads_q >= 4'd4
                              && entry_window_q[current_direction_q][current_entry_q] == 4'd8
                              && entry_refs_q[current_direction_q][current_entry_q] == 4'd8;
        class_of[0] = refine_candidate[0] ? refine_class[0] : 2'd3;
        class_of[1] = refine_candidate[1] ? refine_class[1] : 2'd3;
        class_of[2] = quarter_candidate[0] ? CLASS_QUARTER : 2'd3;
        class_of[3] = quarter_candidate[1] ? CLASS_QUARTER : 2'd3;
        best_class = 2'd3;
        for (n = 0; n < 4; n = n + 1)
            if (class_of[n] < best_class)
                best_class = class_of[n];
        decide_quarter = (quarter_candidate[0] || quarter_candidate[1]) && best_class == CLASS_QUARTER;
        decide = active_q && !next_valid_q
                 && (refine_candidate[0] || refine_candidate[1] || quarter_candidate[0] || quarter_candidate[1])
                 && (current_settled || (!decide_quarter && current_loads_q >= 4'd4));
        decide_kind = KIND_FULL;
        decide_direction = 1'b0;
        if (quarter_candidate[0] && best_class == CLASS_QUARTER
            && !(quarter_candidate[1] && active_bank_q[0] != active_bank_q[1])) begin
            decide_kind = KIND_QUARTER;
            decide_direction = 1'b0;
        end else if (quarter_candidate[1] && best_class == CLASS_QUARTER) begin
            decide_kind = KIND_QUARTER;
            decide_direction = 1'b1;
        end else begin
            if (refine_candidate[0] && refine_candidate[1] && class_of[0] == class_of[1])
                decide_direction = ~last_direction_q;
            else if (refine_candidate[0] && (!refine_candidate[1] || class_of[0] < class_of[1]))
                decide_direction = 1'b0;
            else
                decide_direction = 1'b1;
            decide_kind = entry_half[2*decide_direction+refine_entry[decide_direction]] ? KIND_HALF : KIND_FULL;
        end
        for (d = 0; d < 2; d = d + 1)
            quarter_last_decided[d] = decide && decide_kind == KIND_QUARTER && decide_direction == d[0]
                                      && set_round_q[d] == 4'd10;
    end

    // loads of the current round; the decided round takes over right after the last load. The load is
    // a flop set from the round fields and ring counts of the next cycle, because it opens the gates of
    // the broadcast rows and the quarter windows.
    reg          load_q;
    reg  [3:0]   entry_window_next [0:1][0:1];
    reg  [3:0]   entry_refs_next [0:1][0:1];
    reg          load_valid_next;
    reg          load_quarter_next;
    reg          load_direction_next;
    reg          load_entry_next;
    reg  [3:0]   load_step_next;
    reg          load_next;

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            for (e = 0; e < 2; e = e + 1) begin
                entry_window_next[d][e] = entry_window_q[d][e];
                entry_refs_next[d][e] = entry_refs_q[d][e];
                if (commit[d] && commit_slot[d] == e[0]) begin
                    entry_window_next[d][e] = 4'd0;
                    entry_refs_next[d][e] = 4'd0;
                end
                if (window_arrive[d] && window_arrive_entry[d] == e[0])
                    entry_window_next[d][e] = entry_window_q[d][e] + 4'd1;
                if (refs_arrive[d] && refs_arrive_entry[d] == e[0])
                    entry_refs_next[d][e] = entry_refs_q[d][e] + 4'd1;
            end
        end
        if (begin_next) begin
            load_valid_next = 1'b1;
            load_quarter_next = next_kind_q == KIND_QUARTER;
            load_direction_next = next_direction_q;
            load_entry_next = begin_entry;
            load_step_next = 4'd0;
        end else begin
            load_valid_next = current_valid_q && !(load && load_step == 4'd7);
            load_quarter_next = current_kind_q == KIND_QUARTER;
            load_direction_next = current_direction_q;
            load_entry_next = current_entry_q;
            load_step_next = current_loads_q + {3'd0, load};
        end
        load_next = load_valid_next
                    && (load_quarter_next
                        || (entry_window_next[load_direction_next][load_entry_next] > load_step_next
                            && entry_refs_next[load_direction_next][load_entry_next] > load_step_next));
    end

    // the round's last load and the next round's begin, also as flops for the gates that they open; the
    // quarter loads by direction and bank go into the window rotates
    reg          begin_q;
    reg          round_end_q;
    reg          next_valid_next;
    reg  [1:0]   next_wait_next;
    reg  [3:0]   load_index_next;
    reg          load_bank_next [0:1];
    reg  [3:0]   quarter_load_next;

    always @* begin
        next_valid_next = next_valid_q;
        next_wait_next = next_wait_q;
        if (decide) begin
            next_valid_next = 1'b1;
            next_wait_next = (decide_kind == KIND_QUARTER) ? 2'd2 : 2'd0;
        end else if (begin_next) begin
            next_valid_next = 1'b0;
        end else if (next_valid_q && next_wait_q != 2'd0) begin
            next_wait_next = next_wait_q - 2'd1;
        end
        load_index_next = current_index_q;
        if (begin_next)
            load_index_next = (next_kind_q == KIND_QUARTER) ? next_index_q : 4'd0;
        for (d = 0; d < 2; d = d + 1) begin
            load_bank_next[d] = active_bank_q[d];
            if (set_state_q[d] == SET_FREE && fill_state_q[d] == SET_FILLED)
                load_bank_next[d] = fill_bank_q;
            for (n = 0; n < 2; n = n + 1)
                quarter_load_next[2*d+n] = load_next && load_quarter_next && load_direction_next == d[0]
                                           && load_bank_next[d] == n[0];
        end
    end

    always @(posedge clk) begin
        if (round_rst || stripe_start_q) begin
            load_q <= 1'b0;
            begin_q <= 1'b0;
            round_end_q <= 1'b0;
        end else begin
            load_q <= load_next;
            begin_q <= next_valid_next && next_wait_next == 2'd0
                       && (!load_valid_next || (load_next && load_step_next == 4'd7));
            round_end_q <= load_next && load_step_next == 4'd7;
        end
    end

    always @* begin
        load_step = current_loads_q;
        load = load_q;
        begin_next = begin_q;
        begin_entry = refine_entry[next_direction_q];
        for (d = 0; d < 2; d = d + 1)
            round_pop[d] = load && current_kind_q != KIND_QUARTER && current_direction_q == d[0];
    end

    always @(posedge clk) begin
        if (round_rst || stripe_start_q) begin
            current_valid_q <= 1'b0;
            next_valid_q <= 1'b0;
            last_direction_q <= 1'b1;
        end else begin
            if (decide) begin
                next_valid_q <= 1'b1;
                next_kind_q <= decide_kind;
                next_direction_q <= decide_direction;
                next_index_q <= set_round_q[decide_direction];
                next_wait_q <= (decide_kind == KIND_QUARTER) ? 2'd2 : 2'd0;
                if (decide_kind != KIND_QUARTER)
                    last_direction_q <= decide_direction;
            end else if (begin_next) begin
                next_valid_q <= 1'b0;
            end else if (next_valid_q && next_wait_q != 2'd0) begin
                next_wait_q <= next_wait_q - 2'd1;
            end
            if (begin_next) begin
                current_valid_q <= 1'b1;
                current_kind_q <= next_kind_q;
                current_direction_q <= next_direction_q;
                current_loads_q <= 4'd0;
            end else if (load) begin
                current_loads_q <= current_loads_q + 4'd1;
                if (current_loads_q == 4'd7)
                    current_valid_q <= 1'b0;
            end
        end
    end

    // round fields, taken when the round starts
    wire current_clk;

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (begin_next | round_rst),
        .test_enable (scan_enable),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk) begin
        current_index_q <= (next_kind_q == KIND_QUARTER) ? next_index_q : 4'd0;
        current_entry_q <= begin_entry;
        if (next_kind_q == KIND_QUARTER) begin
            current_bx_q <= {2'd0, block_bx_q[active_bank_q[next_direction_q]]};
            current_by_q <= {{2{search_above[next_direction_q]}}, search_by[next_direction_q]};
            current_slot_q <= block_slot_q[active_bank_q[next_direction_q]];
            current_px_q <= 8'd0;
            current_py_q <= 5'd0;
        end else begin
            current_bx_q <= entry_bx[2*next_direction_q+begin_entry];
            current_by_q <= entry_by[2*next_direction_q+begin_entry];
            current_px_q <= entry_px[2*next_direction_q+begin_entry];
            current_py_q <= entry_py[2*next_direction_q+begin_entry];
        end
    end

    // broadcast loads: quarter rows from the quarter window; in a refinement round the first load takes
    // the first-row pair and the ring head, later loads shift down and take the ring head
    always @*
        group_load = load;

    // row selects, registered from the round fields, load count and ring heads of the next cycle. The
    // load settles late, so both of its outcomes are decoded from flops and the load only picks one
    reg          group_live;
    reg          group_begin [0:1];
    reg  [1:0]   group_kind [0:1];
    reg          group_direction [0:1];
    reg  [3:0]   group_step [0:1];
    reg  [W-1:0] group_window_head [0:1][0:1];
    reg  [R-1:0] group_ref_head [0:1][0:1];
    reg  [1:0]   group_quarter_next [0:1];
    reg  [1:0]   group_first_next [0:1];
    reg          group_chain_next [0:1];
    reg  [2*W-1:0] group_window_next [0:1];
    reg  [2*R-1:0] group_ref_ring_next [0:1];

    always @* begin
        group_live = !(round_rst || stripe_start_q);
        for (n = 0; n < 2; n = n + 1) begin
            group_begin[n] = group_live && next_valid_q && next_wait_q == 2'd0
                             && (!current_valid_q || (n == 1 && current_loads_q == 4'd7));
            group_kind[n] = group_begin[n] ? next_kind_q : current_kind_q;
            group_direction[n] = group_begin[n] ? next_direction_q : current_direction_q;
            group_step[n] = group_begin[n] ? 4'd0 : (group_live && n == 1) ? current_loads_q + 4'd1 : current_loads_q;
            for (d = 0; d < 2; d = d + 1) begin
                if (!group_live) begin
                    group_window_head[n][d] = {{(W-1){1'b0}}, 1'b1};
                    group_ref_head[n][d] = {{(R-1){1'b0}}, 1'b1};
                end else if (n == 1 && current_kind_q != KIND_QUARTER && current_direction_q == d[0]) begin
                    group_window_head[n][d] = {window_head_q[d][W-2:0], window_head_q[d][W-1]};
                    group_ref_head[n][d] = {ref_head_q[d][R-2:0], ref_head_q[d][R-1]};
                end else begin
                    group_window_head[n][d] = window_head_q[d];
                    group_ref_head[n][d] = ref_head_q[d];
                end
            end
            group_quarter_next[n] = 2'b00;
            group_first_next[n] = 2'b00;
            group_chain_next[n] = 1'b0;
            group_window_next[n] = {(2*W){1'b0}};
            group_ref_ring_next[n] = {(2*R){1'b0}};
            if (group_kind[n] == KIND_QUARTER) begin
                group_quarter_next[n][group_direction[n]] = 1'b1;
            end else begin
                group_first_next[n][group_direction[n]] = group_step[n] == 4'd0;
                group_chain_next[n] = group_step[n] != 4'd0;
                if (group_direction[n]) begin
                    group_window_next[n][2*W-1:W] = group_window_head[n][1];
                    group_ref_ring_next[n][2*R-1:R] = group_ref_head[n][1];
                end else begin
                    group_window_next[n][W-1:0] = group_window_head[n][0];
                    group_ref_ring_next[n][R-1:0] = group_ref_head[n][0];
                end
            end
        end
    end

    always @(posedge clk) begin
        group_quarter <= group_quarter_next[load];
        group_chain <= group_chain_next[load];
    end

    // engine steps and the metadata for the minimum tree
    reg  [1:0]   cost_delay_q;
    reg          engine_zero;

    always @(posedge clk) begin
        if (round_rst) begin
            engine_valid <= 1'b0;
            engine_sum_valid <= 1'b0;
            cost_delay_q <= 2'd0;
            cost_valid <= 1'b0;
            cost_full <= 1'b0;
        end else begin
            engine_valid <= load;
            engine_sum_valid <= engine_valid;
            cost_delay_q <= {cost_delay_q[0], load && load_step == 4'd7};
            cost_valid <= cost_delay_q[1];
            cost_full <= cost_delay_q[1] && (round_end_q ? current_kind_q : round_kind) == KIND_FULL;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            engine_step_first <= load_step == 4'd0;
            engine_zero <= current_kind_q != KIND_QUARTER || current_index_q == 4'd5;
        end
        engine_sum_zero <= engine_zero;
    end

    // held inverted, so that the outputs take the flops' own outputs
    reg  [1:0]   round_kind_inverted;
    reg  [4:0]   round_bx_inverted;
    reg  [9:0]   round_by_inverted;
    reg  [4:0]   round_slot_inverted;
    reg  [7:0]   round_px_inverted;
    reg  [4:0]   round_py_inverted;
    reg  [3:0]   round_index_inverted;

    assign round_kind = ~round_kind_inverted;
    assign round_bx = ~round_bx_inverted;
    assign round_by = ~round_by_inverted;
    assign round_slot = ~round_slot_inverted;
    assign round_px = ~round_px_inverted;
    assign round_py = ~round_py_inverted;
    assign round_index = ~round_index_inverted;

    wire round_clk;

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_end_q | round_rst),
        .test_enable (scan_enable),
        .gated_clk   (round_clk)
    );

    always @(posedge round_clk) begin
        round_kind_inverted <= ~current_kind_q;
        round_direction <= current_direction_q;
        round_bx_inverted <= ~current_bx_q;
        round_by_inverted <= ~current_by_q;
        round_slot_inverted <= ~current_slot_q;
        round_px_inverted <= ~current_px_q;
        round_py_inverted <= ~current_py_q;
        round_index_inverted <= ~current_index_q;
    end

    // arbitration per image: a second word keeps its macro and extractor; then first rows, window rows of
    // the image's direction, references of the other direction; a half word takes a free extractor, and a
    // quarter reference gives way to the wraps of a running quarter round; each image fetches one level
    // word per cycle. A color macro that the filter has long waited for starts no new window or reference
    // word, because the filter keeps only one column ahead and its stalls are lost output cycles
    reg          full_locked_q [0:3];
    reg  [1:0]   full_owner_q [0:3];
    reg          level_locked_q [0:1];
    reg  [1:0]   level_owner_q [0:1];
    reg          level_odd_q [0:1];
    reg          quarter_locked_q [0:1];
    reg          quarter_odd_q [0:1];

    // a level macro that the search has read for LEVEL_RUN cycles in a row starts no new row or fill wrap
    // for a cycle, because the pyramid keeps only one word in hand and must be served within a word time;
    // first rows, which carry the propagation, and the wraps of a running round never wait
    localparam [2:0] LEVEL_RUN = 3'd5;
    reg  [2:0]   half_run_q [0:1];
    reg  [2:0]   quarter_run_q [0:1];

    // The arbitration is formed twice, as if each image's first-rows stream started a child straight from
    // the result and as if it did not, and the image's bypass start picks one at the end. With the start
    // the stream's fields are the select's flops, so the bypass decision no longer leads the priority chain.
    reg          arb_request [0:1][0:7];
    reg          arb_merge [0:1][0:7];
    reg          arb_half [0:1][0:7];
    reg          arb_odd [0:1][0:7];
    reg          arb_grant [0:1][0:7];
    reg          arb_ahead_grant [0:1][0:7];
    reg          arb_used_full [0:1][0:3];
    reg          arb_used_extract [0:1][0:3];
    reg  [1:0]   arb_full_kind [0:1][0:3];
    reg          arb_full_ahead [0:1][0:3];
    reg          arb_level_take [0:1][0:1];
    reg  [1:0]   arb_level_kind [0:1][0:1];
    reg          arb_level_odd [0:1][0:1];
    reg          arb_quarter_take [0:1][0:1];
    reg          arb_quarter_odd [0:1][0:1];
    reg          arb_wrap_grant [0:1][0:1];
    reg          used_full [0:3];
    reg  [1:0]   full_kind [0:3];
    reg          full_ahead [0:3];
    reg          level_take [0:1];
    reg  [1:0]   level_kind [0:1];
    reg          level_odd [0:1];
    reg          quarter_take [0:1];
    reg          quarter_odd [0:1];
    reg  [2:0]   grant_sid;
    reg  [1:0]   grant_kind;
    reg          target;
    reg          prop_first [0:1];

    always @* begin
        // first-rows streams without and with the bypass start
        for (d = 0; d < 2; d = d + 1) begin
            arb_request[0][d] = queue_first_start[d] || stream_busy[d];
            arb_merge[0][d] = !queue_first_start[d] && stream_held_second[d];
            arb_half[0][d] = queue_first_start[d] ? entry_half[2*d+queue_first_entry[d]] : stream_held_half[d];
            arb_odd[0][d] = queue_first_start[d] ? entry_odd[2*d+queue_first_entry[d]] : stream_held_odd[d];
            arb_request[1][d] = 1'b1;
            arb_merge[1][d] = 1'b0;
            arb_half[1][d] = result_quarter_hot[d];
            arb_odd[1][d] = child_odd;
        end
        for (j = 0; j < 2; j = j + 1) begin
            for (n = 2; n < 8; n = n + 1) begin
                arb_request[j][n] = stream_request[n];
                arb_merge[j][n] = stream_merge[n];
                arb_half[j][n] = stream_half[n];
                arb_odd[j][n] = stream_odd[n];
            end
        end

        for (j = 0; j < 2; j = j + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                arb_grant[j][n] = 1'b0;
                arb_ahead_grant[j][n] = 1'b0;
            end
            for (m = 0; m < 4; m = m + 1) begin
                arb_used_full[j][m] = 1'b0;
                arb_used_extract[j][m] = 1'b0;
                arb_full_kind[j][m] = 2'd0;
                arb_full_ahead[j][m] = 1'b0;
            end
            target = 1'b0;
            for (i = 0; i < 2; i = i + 1) begin
                arb_level_take[j][i] = 1'b0;
                arb_level_kind[j][i] = 2'd0;
                arb_level_odd[j][i] = 1'b0;
                arb_quarter_take[j][i] = 1'b0;
                arb_quarter_odd[j][i] = 1'b0;
                arb_wrap_grant[j][i] = 1'b0;
            end

            for (i = 0; i < 2; i = i + 1) begin
                // second words
                for (m = 2 * i; m < 2 * i + 2; m = m + 1) begin
                    if (full_locked_q[m]) begin
                        grant_sid = (full_owner_q[m] == STREAM_REF) ? 3'd4 + (1 - i) : {full_owner_q[m], 1'b0} + i;
                        arb_used_full[j][m] = 1'b1;
                        arb_used_extract[j][m] = 1'b1;
                        arb_full_kind[j][m] = full_owner_q[m];
                        arb_grant[j][grant_sid] = 1'b1;
                    end
                end
                if (level_locked_q[i]) begin
                    grant_sid = (level_owner_q[i] == STREAM_REF) ? 3'd4 + (1 - i) : {level_owner_q[i], 1'b0} + i;
                    arb_level_take[j][i] = 1'b1;
                    arb_level_kind[j][i] = level_owner_q[i];
                    arb_level_odd[j][i] = level_odd_q[i];
                    arb_used_extract[j][2*i+level_odd_q[i]] = 1'b1;
                    arb_grant[j][grant_sid] = 1'b1;
                end
                if (quarter_locked_q[i]) begin
                    arb_quarter_take[j][i] = 1'b1;
                    arb_quarter_odd[j][i] = quarter_odd_q[i];
                    arb_used_extract[j][2*i+quarter_odd_q[i]] = 1'b1;
                    arb_grant[j][6+(1-i)] = 1'b1;
                end

                // first rows, then window rows and references in the order of STREAM_ORDER
                for (s = 0; s < 3; s = s + 1) begin
                    grant_kind = STREAM_ORDER[2*s +: 2];
                    grant_sid = (grant_kind == STREAM_REF) ? 3'd4 + (1 - i) : {grant_kind, 1'b0} + i;
                    if (arb_request[j][grant_sid] && !arb_grant[j][grant_sid] && !arb_merge[j][grant_sid]) begin
                        if (arb_half[j][grant_sid]) begin
                            if (!arb_level_take[j][i] && !arb_quarter_take[j][i] && !level_locked_q[i]
                                && (half_run_q[i] < LEVEL_RUN || grant_kind == STREAM_FIRST)) begin
                                if (!arb_used_extract[j][2*i]) begin
                                    target = 1'b0;
                                    arb_level_take[j][i] = 1'b1;
                                end else if (!arb_used_extract[j][2*i+1]) begin
                                    target = 1'b1;
                                    arb_level_take[j][i] = 1'b1;
                                end else begin
                                    target = 1'b0;
                                end
                                if (arb_level_take[j][i]) begin
                                    arb_level_kind[j][i] = grant_kind;
                                    arb_level_odd[j][i] = target;
                                    arb_used_extract[j][2*i+target] = 1'b1;
                                    arb_grant[j][grant_sid] = 1'b1;
                                end
                            end
                        end else if (!arb_used_full[j][2*i+arb_odd[j][grant_sid]]
                                     && !arb_used_extract[j][2*i+arb_odd[j][grant_sid]]
                                     && !(i == 1 && filter_waiting[arb_odd[j][grant_sid]]
                                          && grant_kind != STREAM_FIRST)) begin
                            arb_used_full[j][2*i+arb_odd[j][grant_sid]] = 1'b1;
                            arb_used_extract[j][2*i+arb_odd[j][grant_sid]] = 1'b1;
                            arb_full_kind[j][2*i+arb_odd[j][grant_sid]] = grant_kind;
                            arb_grant[j][grant_sid] = 1'b1;
                        end
                    end
                    if (stream_ahead[grant_sid] && arb_grant[j][grant_sid]
                        && !arb_used_full[j][2*i+stream_ahead_odd[grant_sid]]
                        && !arb_used_extract[j][2*i+stream_ahead_odd[grant_sid]]
                        && !(i == 1 && filter_waiting[stream_ahead_odd[grant_sid]] && grant_kind != STREAM_FIRST)) begin
                        arb_used_full[j][2*i+stream_ahead_odd[grant_sid]] = 1'b1;
                        arb_used_extract[j][2*i+stream_ahead_odd[grant_sid]] = 1'b1;
                        arb_full_kind[j][2*i+stream_ahead_odd[grant_sid]] = grant_kind;
                        arb_full_ahead[j][2*i+stream_ahead_odd[grant_sid]] = 1'b1;
                        arb_ahead_grant[j][grant_sid] = 1'b1;
                    end
                end

                // quarter references and wraps on the quarter macro; a reference of the filling block must not
                // start when the running block's wraps are about to start, because its second word would delay
                // them against the loads
                if (!arb_quarter_take[j][i] && arb_request[j][6+(1-i)] && !arb_level_take[j][i]
                    && quarter_run_q[i] < LEVEL_RUN
                    && !(round_wrap[i] && !wrap_reuse[i])
                    && !(quarter_candidate[i] && set_round_q[i] <= 4'd9)) begin
                    if (!arb_used_extract[j][2*i]) begin
                        arb_quarter_take[j][i] = 1'b1;
                        arb_quarter_odd[j][i] = 1'b0;
                    end else if (!arb_used_extract[j][2*i+1]) begin
                        arb_quarter_take[j][i] = 1'b1;
                        arb_quarter_odd[j][i] = 1'b1;
                    end
                    if (arb_quarter_take[j][i]) begin
                        arb_used_extract[j][2*i+arb_quarter_odd[j][i]] = 1'b1;
                        arb_grant[j][6+(1-i)] = 1'b1;
                    end
                end
                // a round's wrap always goes, since a reference never takes the macro from it
                arb_wrap_grant[j][i] = round_wrap[i]
                                || (fill_wrap[i] && (fill_reuse_q[i]
                                                     || (!arb_quarter_take[j][i] && quarter_run_q[i] < LEVEL_RUN)));
            end
        end

        // an image's own bypass start picks its arbitration
        for (i = 0; i < 2; i = i + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                if (n == i || n == 2 + i || n == 5 - i || n == 7 - i) begin
                    stream_grant[n] = arb_grant[bypass_start[i]][n];
                    stream_ahead_grant[n] = arb_ahead_grant[bypass_start[i]][n];
                end
            end
            for (m = 2 * i; m < 2 * i + 2; m = m + 1) begin
                used_full[m] = arb_used_full[bypass_start[i]][m];
                full_kind[m] = arb_full_kind[bypass_start[i]][m];
                full_ahead[m] = arb_full_ahead[bypass_start[i]][m];
            end
            level_take[i] = arb_level_take[bypass_start[i]][i];
            level_kind[i] = arb_level_kind[bypass_start[i]][i];
            level_odd[i] = arb_level_odd[bypass_start[i]][i];
            quarter_take[i] = arb_quarter_take[bypass_start[i]][i];
            quarter_odd[i] = arb_quarter_odd[bypass_start[i]][i];
            wrap_grant[i] = arb_wrap_grant[bypass_start[i]][i];
        end
    end

    // addresses of the granted requests
    reg  [7:0]   full_address [0:3];
    reg  [7:0]   half_address [0:1];
    reg  [2:0]   address_sid;

    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            address_sid = (full_kind[m] == STREAM_REF) ? 3'd4 + (1 - m / 2) : {1'b0, full_kind[m][0], 1'b0} + m / 2;
            full_address[m] = full_ahead[m] ? stream_ahead_address[address_sid] : stream_address[address_sid];
        end
        for (n = 0; n < 2; n = n + 1) begin
            address_sid = (level_kind[n] == STREAM_REF) ? 3'd4 + (1 - n) : {1'b0, level_kind[n][0], 1'b0} + n;
            half_address[n] = stream_address[address_sid];
        end
    end

    // request flops and tags per extractor: stage 0 is visible with the request, stage 2 with the read data
    reg          tag_valid_q [0:3][0:2];
    reg  [1:0]   tag_kind_q [0:3][0:2];
    reg          tag_entry_q [0:3][0:2];
    reg          tag_row_q [0:3][0:2];
    reg          tag_capture_q [0:3][0:2];
    reg          tag_merge_q [0:3][0:2];
    reg          tag_complete_q [0:3][0:2];
    reg          tag_level_q [0:3][0:2];
    reg          tag_quarter_q [0:3][0:2];
    reg          tag_prop_q [0:3][0:2];
    reg          wrap_tag_valid_q [0:1][0:2];
    reg  [5:0]   wrap_tag_shift_q [0:1][0:2];
    reg          wrap_tag_reuse_q [0:1][0:2];
    reg  [5:0]   wrap_tag_pick_q [0:1][0:2];
    reg          wrap_tag_bank_q [0:1][0:2];

    reg          tag_valid [0:3];
    reg  [1:0]   tag_kind [0:3];
    reg          tag_entry [0:3];
    reg          tag_row [0:3];
    reg          tag_capture [0:3];
    reg          tag_merge [0:3];
    reg          tag_complete [0:3];
    reg          tag_level [0:3];
    reg          tag_quarter [0:3];
    reg          tag_prop [0:3];
    reg          ahead_now;
    reg  [2:0]   tag_sid;

    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            tag_valid[m] = 1'b0;
            tag_kind[m] = 2'd0;
            tag_level[m] = 1'b0;
            tag_quarter[m] = 1'b0;
            ahead_now = 1'b0;
            if (used_full[m]) begin
                tag_valid[m] = 1'b1;
                tag_kind[m] = full_kind[m];
                ahead_now = full_ahead[m];
            end else if (level_take[m/2] && level_odd[m/2] == m[0]) begin
                tag_valid[m] = 1'b1;
                tag_kind[m] = level_kind[m/2];
                tag_level[m] = 1'b1;
            end else if (quarter_take[m/2] && quarter_odd[m/2] == m[0]) begin
                tag_valid[m] = 1'b1;
                tag_kind[m] = STREAM_QUARTER;
                tag_level[m] = 1'b1;
                tag_quarter[m] = 1'b1;
            end
            tag_sid = (tag_kind[m] == STREAM_REF) ? 3'd4 + (1 - m / 2) : (tag_kind[m] == STREAM_QUARTER) ? 3'd6 + (1 - m / 2)
                  : {tag_kind[m], 1'b0} + m / 2;
            tag_entry[m] = stream_entry[tag_sid];
            tag_row[m] = stream_row[tag_sid][0] ^ ahead_now;
            tag_capture[m] = ahead_now || stream_capture[tag_sid];
            tag_merge[m] = !ahead_now && stream_merge[tag_sid];
            tag_complete[m] = !ahead_now && stream_complete[tag_sid];
            tag_prop[m] = tag_kind[m] == STREAM_FIRST && !ahead_now && stream_row[tag_sid] == 4'd0 && !stream_merge[tag_sid]
                          && prop_first[m/2];
        end
    end

    always @* begin
        for (i = 0; i < 2; i = i + 1)
            prop_first[i] = stream_start[i] ? bypass_start[i] : first_prop_q[i];
    end

    always @(posedge clk) begin
        if (round_rst || stripe_start_q) begin
            for (m = 0; m < 4; m = m + 1) begin
                rd_full_valid[m] <= 1'b0;
                full_locked_q[m] <= 1'b0;
                for (s = 0; s < 3; s = s + 1)
                    tag_valid_q[m][s] <= 1'b0;
            end
            for (i = 0; i < 2; i = i + 1) begin
                rd_half_valid[i] <= 1'b0;
                rd_quarter_valid[i] <= 1'b0;
                half_run_q[i] <= 3'd0;
                quarter_run_q[i] <= 3'd0;
                level_locked_q[i] <= 1'b0;
                quarter_locked_q[i] <= 1'b0;
                for (s = 0; s < 3; s = s + 1)
                    wrap_tag_valid_q[i][s] <= 1'b0;
            end
        end else begin
            for (m = 0; m < 4; m = m + 1) begin
                for (s = 1; s < 3; s = s + 1)
                    tag_valid_q[m][s] <= tag_valid_q[m][s-1];
                tag_valid_q[m][0] <= tag_valid[m];
                rd_full_valid[m] <= used_full[m];
                full_locked_q[m] <= used_full[m] && tag_capture[m];
            end
            for (i = 0; i < 2; i = i + 1) begin
                for (s = 1; s < 3; s = s + 1)
                    wrap_tag_valid_q[i][s] <= wrap_tag_valid_q[i][s-1];
                wrap_tag_valid_q[i][0] <= wrap_grant[i];
                rd_half_valid[i] <= level_take[i];
                rd_quarter_valid[i] <= quarter_take[i] || (wrap_grant[i] && !wrap_reuse[i]);
                if (!level_take[i])
                    half_run_q[i] <= 3'd0;
                else if (half_run_q[i] != 3'd7)
                    half_run_q[i] <= half_run_q[i] + 3'd1;
                if (!(quarter_take[i] || (wrap_grant[i] && !wrap_reuse[i])))
                    quarter_run_q[i] <= 3'd0;
                else if (quarter_run_q[i] != 3'd7)
                    quarter_run_q[i] <= quarter_run_q[i] + 3'd1;
                level_locked_q[i] <= level_take[i] && tag_capture[2*i+level_odd[i]];
                quarter_locked_q[i] <= quarter_take[i] && tag_capture[2*i+quarter_odd[i]];
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 4; m = m + 1) begin
            for (s = 1; s < 3; s = s + 1) begin
                tag_kind_q[m][s] <= tag_kind_q[m][s-1];
                tag_entry_q[m][s] <= tag_entry_q[m][s-1];
                tag_row_q[m][s] <= tag_row_q[m][s-1];
                tag_capture_q[m][s] <= tag_capture_q[m][s-1];
                tag_merge_q[m][s] <= tag_merge_q[m][s-1];
                tag_complete_q[m][s] <= tag_complete_q[m][s-1];
                tag_level_q[m][s] <= tag_level_q[m][s-1];
                tag_quarter_q[m][s] <= tag_quarter_q[m][s-1];
                tag_prop_q[m][s] <= tag_prop_q[m][s-1];
            end
            tag_kind_q[m][0] <= tag_kind[m];
            tag_entry_q[m][0] <= tag_entry[m];
            tag_row_q[m][0] <= tag_row[m];
            tag_capture_q[m][0] <= tag_capture[m];
            tag_merge_q[m][0] <= tag_merge[m];
            tag_complete_q[m][0] <= tag_complete[m];
            tag_level_q[m][0] <= tag_level[m];
            tag_quarter_q[m][0] <= tag_quarter[m];
            tag_prop_q[m][0] <= tag_prop[m];
            full_owner_q[m] <= full_kind[m];
        end
        for (m = 0; m < 4; m = m + 1)
            rd_full_addr[8*m +: 8] <= full_address[m];
        for (i = 0; i < 2; i = i + 1) begin
            level_owner_q[i] <= level_kind[i];
            level_odd_q[i] <= level_odd[i];
            quarter_odd_q[i] <= quarter_odd[i];
            rd_half_addr[8*i +: 8] <= half_address[i];
            rd_quarter_addr[8*i +: 8] <= quarter_take[i] ? stream_address[6+(1-i)]
                                                         : wrap_address[i];
            for (s = 1; s < 3; s = s + 1) begin
                wrap_tag_shift_q[i][s] <= wrap_tag_shift_q[i][s-1];
                wrap_tag_pick_q[i][s] <= wrap_tag_pick_q[i][s-1];
                wrap_tag_bank_q[i][s] <= wrap_tag_bank_q[i][s-1];
                wrap_tag_reuse_q[i][s] <= wrap_tag_reuse_q[i][s-1];
            end
            wrap_tag_shift_q[i][0] <= wrap_shift[i];
            wrap_tag_pick_q[i][0] <= wrap_pick[i];
            wrap_tag_bank_q[i][0] <= wrap_bank[i];
            wrap_tag_reuse_q[i][0] <= wrap_reuse[i];
        end
    end

    // extractor controls, decoded from the stage-1 tags and registered. The job fields are read a cycle
    // early, which holds because an entry is written before its first request and kept until its round
    // has taken its rows, and a block's quarter references all arrive before the next block starts
    reg  [3:0]   extract_valid_next;
    reg  [3:0]   extract_level_next;
    reg  [23:0]  extract_rotate_next;
    reg  [7:0]   extract_span_next;
    reg  [3:0]   extract_capture_next;
    reg  [3:0]   extract_merge_next;
    reg  [15:0]  extract_left_next;
    reg  [15:0]  extract_right_next;
    reg  [1:0]   level_half_next;
    reg  [1:0]   level_quarter_next;
    reg  [3:0]   first_write_next;
    reg  [1:0]   first_even_next;
    reg  [1:0]   first_odd_next;
    reg  [1:0]   window_even_next;
    reg  [1:0]   window_odd_next;
    reg  [1:0]   ref_even_next;
    reg  [1:0]   ref_odd_next;
    reg  [1:0]   level_ref_even_next;
    reg  [1:0]   level_ref_odd_next;
    reg  [1:0]   window_arrive_next;
    reg  [1:0]   refs_arrive_next;
    reg  [1:0]   quarter_ref_arrive_next;
    reg  [2*W-1:0] window_write_next;
    reg  [2*R-1:0] ref_write_next;
    reg  [3:0]   level_ref_load_next;
    reg  [3:0]   wrap_rotate_next;
    reg  [11:0]  level_shift_next;
    reg  [1:0]   level_reuse_next;
    reg  [17:0]  level_pick_next;
    reg  [4:0]   early_source;
    reg  [1:0]   early_kind;
    reg          early_entry;
    reg          early_image;
    reg  [W-1:0] window_tail_next [0:1];
    reg  [R-1:0] ref_tail_next [0:1];
    reg  [3:0]   level_rotate_q;
    reg  [3:0]   level_ref_rotate_q;

    always @* begin
        extract_valid_next = 4'd0;
        extract_level_next = 4'd0;
        extract_rotate_next = 24'd0;
        extract_span_next = 8'd0;
        extract_capture_next = 4'd0;
        extract_merge_next = 4'd0;
        extract_left_next = 16'd0;
        extract_right_next = {4{4'd12}};
        level_half_next = 2'd0;
        level_quarter_next = 2'd0;
        first_write_next = 4'd0;
        first_even_next = 2'd0;
        first_odd_next = 2'd0;
        window_even_next = 2'd0;
        window_odd_next = 2'd0;
        ref_even_next = 2'd0;
        ref_odd_next = 2'd0;
        level_ref_even_next = 2'd0;
        level_ref_odd_next = 2'd0;
        window_arrive_next = 2'd0;
        refs_arrive_next = 2'd0;
        quarter_ref_arrive_next = 2'd0;
        for (m = 0; m < 4; m = m + 1) begin
            early_image = m / 2;
            early_kind = tag_kind_q[m][1];
            early_entry = tag_entry_q[m][1];
            early_source = {early_kind == STREAM_QUARTER,
                            early_kind == STREAM_REF && early_entry,
                            early_kind == STREAM_REF && !early_entry,
                            early_kind[1] == 1'b0 && early_entry,
                            early_kind[1] == 1'b0 && !early_entry};
            if (tag_valid_q[m][1]) begin
                extract_valid_next[m] = 1'b1;
                extract_level_next[m] = tag_level_q[m][1];
                extract_capture_next[m] = tag_capture_q[m][1];
                extract_merge_next[m] = tag_merge_q[m][1];
                if (tag_level_q[m][1]) begin
                    level_half_next[early_image] = !tag_quarter_q[m][1];
                    level_quarter_next[early_image] = tag_quarter_q[m][1];
                end
                extract_rotate_next[6*m +: 6] = ({6{early_source[0]}} & entry_rotate[2*early_image])
                                              | ({6{early_source[1]}} & entry_rotate[2*early_image+1])
                                              | ({6{early_source[2]}} & entry_ref_rotate[2*(1-early_image)])
                                              | ({6{early_source[3]}} & entry_ref_rotate[2*(1-early_image)+1])
                                              | ({6{early_source[4]}} & quarter_ref_rotate);
                extract_span_next[2*m +: 2] = {early_source[4],
                                               (early_source[0] & entry_half[2*early_image])
                                               | (early_source[1] & entry_half[2*early_image+1])
                                               | (early_source[2] & entry_half[2*(1-early_image)])
                                               | (early_source[3] & entry_half[2*(1-early_image)+1])};
                extract_left_next[4*m +: 4] = ({4{early_source[0]}} & entry_left[2*early_image])
                                            | ({4{early_source[1]}} & entry_left[2*early_image+1]);
                extract_right_next[4*m +: 4] = ({4{early_source[0]}} & entry_right[2*early_image])
                                             | ({4{early_source[1]}} & entry_right[2*early_image+1])
                                             | ({4{!early_source[0] && !early_source[1]}} & 4'd12);
            end

            // the extractor registers its word after the first stage, so rows are written a cycle
            // after the controls above
            if (tag_valid_q[m][2] && tag_complete_q[m][2]) begin
                case (tag_kind_q[m][2])
                    STREAM_FIRST: begin
                        first_write_next[2*early_image+tag_row_q[m][2]] = 1'b1;
                        first_even_next[early_image] = !m[0];
                        first_odd_next[early_image] = m[0];
                    end
                    STREAM_WINDOW: begin
                        window_arrive_next[early_image] = 1'b1;
                        window_even_next[early_image] = !m[0];
                        window_odd_next[early_image] = m[0];
                    end
                    STREAM_REF: begin
                        refs_arrive_next[1-early_image] = 1'b1;
                        ref_even_next[1-early_image] = !m[0];
                        ref_odd_next[1-early_image] = m[0];
                    end
                    default: begin
                        quarter_ref_arrive_next[1-early_image] = 1'b1;
                        level_ref_even_next[1-early_image] = !m[0];
                        level_ref_odd_next[1-early_image] = m[0];
                    end
                endcase
            end
        end

        // ring tails as they will stand with the extracted row
        for (d = 0; d < 2; d = d + 1) begin
            window_tail_next[d] = (|window_write[W*d +: W]) ? {window_tail_q[d][W-2:0], window_tail_q[d][W-1]} : window_tail_q[d];
            ref_tail_next[d] = (|ref_write[R*d +: R]) ? {ref_tail_q[d][R-2:0], ref_tail_q[d][R-1]} : ref_tail_q[d];
        end
        window_write_next = {(2*W){1'b0}};
        ref_write_next = {(2*R){1'b0}};
        if (window_arrive_next[0])
            window_write_next[W-1:0] = window_tail_next[0];
        if (window_arrive_next[1])
            window_write_next[2*W-1:W] = window_tail_next[1];
        if (refs_arrive_next[0])
            ref_write_next[R-1:0] = ref_tail_next[0];
        if (refs_arrive_next[1])
            ref_write_next[2*R-1:R] = ref_tail_next[1];

        // quarter wraps and references
        level_shift_next = 12'd0;
        level_reuse_next = 2'd0;
        level_pick_next = 18'd0;
        for (d = 0; d < 2; d = d + 1) begin
            if (wrap_tag_valid_q[d][1]) begin
                level_shift_next[6*d +: 6] = wrap_tag_shift_q[d][1];
                level_reuse_next[d] = wrap_tag_reuse_q[d][1];
                for (n = 0; n < 3; n = n + 1)
                    level_pick_next[9*d+3*n +: 3] = 3'b001 << wrap_tag_pick_q[d][1][2*n +: 2];
            end
            for (n = 0; n < 2; n = n + 1) begin
                wrap_rotate_next[2*d+n] = wrap_tag_valid_q[d][1] && wrap_tag_bank_q[d][1] == n[0];
                level_ref_load_next[2*d+n] = quarter_ref_arrive_next[d] && fill_bank_q == n[0];
            end
        end
    end

    always @(posedge clk) begin
        if (extract_rst || stripe_start_q) begin
            extract_valid <= 4'd0;
            extract_level <= 4'd0;
            extract_rotate <= 24'd0;
            extract_span <= 8'd0;
            extract_capture <= 4'd0;
            extract_merge <= 4'd0;
            extract_left <= 16'd0;
            extract_right <= {4{4'd12}};
            level_half <= 2'd0;
            level_quarter <= 2'd0;
            first_write <= 4'd0;
            first_even <= 2'd0;
            first_odd <= 2'd0;
            window_even <= 2'd0;
            window_odd <= 2'd0;
            ref_even <= 2'd0;
            ref_odd <= 2'd0;
            level_ref_even <= 2'd0;
            level_ref_odd <= 2'd0;
            window_write <= {(2*W){1'b0}};
            ref_write <= {(2*R){1'b0}};
            level_ref_load <= 4'd0;
            level_rotate_q <= 4'd0;
            level_ref_rotate_q <= 4'd0;
            level_shift <= 12'd0;
            level_reuse <= 2'd0;
            level_pick <= 18'd0;
        end else begin
            extract_valid <= extract_valid_next;
            extract_level <= extract_level_next;
            extract_rotate <= extract_rotate_next;
            extract_span <= extract_span_next;
            extract_capture <= extract_capture_next;
            extract_merge <= extract_merge_next;
            extract_left <= extract_left_next;
            extract_right <= extract_right_next;
            level_half <= level_half_next;
            level_quarter <= level_quarter_next;
            first_write <= first_write_next;
            first_even <= first_even_next;
            first_odd <= first_odd_next;
            window_even <= window_even_next;
            window_odd <= window_odd_next;
            ref_even <= ref_even_next;
            ref_odd <= ref_odd_next;
            level_ref_even <= level_ref_even_next;
            level_ref_odd <= level_ref_odd_next;
            window_write <= window_write_next;
            ref_write <= ref_write_next;
            level_ref_load <= level_ref_load_next;
            level_rotate_q <= wrap_rotate_next | (quarter_load_next & {4{load_index_next == 4'd10}});
            level_ref_rotate_q <= level_ref_load_next | quarter_load_next;
            level_shift <= level_shift_next;
            level_reuse <= level_reuse_next;
            level_pick <= level_pick_next;
        end
    end

    // A broadcast load whose ring row is written in the same cycle takes the row from the extractor. The
    // choice between the ring row and the arriving row is made here from the writes of the next cycle,
    // so that the window's row selects start from flops.
    wire [2*W-1:0] window_write_coming = (extract_rst || stripe_start_q) ? {(2*W){1'b0}} : window_write_next;
    wire [2*R-1:0] ref_write_coming = (extract_rst || stripe_start_q) ? {(2*R){1'b0}} : ref_write_next;

    always @(posedge clk) begin
        group_ref_take <= group_ref_ring_next[load] & ~ref_write_coming;
        for (n = 0; n < 2; n = n + 1) begin
            group_window_bypass[n] <= |(group_window_next[load][W*n +: W] & window_write_coming[W*n +: W]);
            group_ref_bypass[n] <= |(group_ref_ring_next[load][R*n +: R] & ref_write_coming[R*n +: R]);
        end
    end

    // Two copies of the broadcast row selects, the window rows' for each half of their row and the first
    // rows' for each of their two rows, because every select drove 120 or 240 bits. They are kept so
    // that synthesis does not merge them.
    wire [2*W-1:0] window_take_next = group_window_next[load] & ~window_write_coming;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : select_copy
            reg  [2*W-1:0] window_take_q;
            reg  [1:0]     first_q;
            (* keep *) always @(posedge clk) begin
                window_take_q <= window_take_next;
                first_q <= group_first_next[load];
            end
            assign group_window_take[2*W*h +: 2*W] = window_take_q;
            assign group_first[2*h +: 2] = first_q;
        end
    endgenerate

    // Four copies of each direction's wrap bank, one for each part of the head row that it selects,
    // because the rows sit in slices far apart. They are kept so that synthesis does not merge them.
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : wrap_copy
            reg  [1:0] bank_q;
            (* keep *) always @(posedge clk)
                bank_q <= {wrap_tag_bank_q[1][1], wrap_tag_bank_q[0][1]};
            assign level_wrap_bank[2*c +: 2] = bank_q;
        end
    endgenerate

    // arrivals of the read data for the scheduler's own counts
    reg  [1:0]   arrive_kind;
    reg          arrive_image;

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            first_arrive[d] = 2'd0;
            first_arrive_entry[d] = 1'b0;
            window_arrive[d] = 1'b0;
            window_arrive_entry[d] = 1'b0;
            refs_arrive[d] = 1'b0;
            refs_arrive_entry[d] = 1'b0;
            quarter_ref_arrive[d] = 1'b0;
            wrap_arrive[d] = wrap_tag_valid_q[d][2];
        end
        for (m = 0; m < 4; m = m + 1) begin
            arrive_image = m / 2;
            arrive_kind = tag_kind_q[m][2];
            if (tag_valid_q[m][2] && tag_complete_q[m][2]) begin
                case (arrive_kind)
                    STREAM_FIRST: begin
                        first_arrive[arrive_image][tag_row_q[m][2]] = 1'b1;
                        first_arrive_entry[arrive_image] = tag_entry_q[m][2];
                    end
                    STREAM_WINDOW: begin
                        window_arrive[arrive_image] = 1'b1;
                        window_arrive_entry[arrive_image] = tag_entry_q[m][2];
                    end
                    STREAM_REF: begin
                        refs_arrive[1-arrive_image] = 1'b1;
                        refs_arrive_entry[1-arrive_image] = tag_entry_q[m][2];
                    end
                    default: begin
                        quarter_ref_arrive[1-arrive_image] = 1'b1;
                    end
                endcase
            end
        end

        // quarter windows rotate with their wraps and with the loads of the last round, which has no wraps;
        // references load into the filling bank and rotate with the loads of the searched one
        for (d = 0; d < 2; d = d + 1) begin
            for (n = 0; n < 2; n = n + 1) begin
                level_rotate[2*d+n] = level_rotate_q[2*d+n];
                level_ref_rotate[2*d+n] = level_ref_rotate_q[2*d+n];
            end
        end
    end

    // rings, first-row ownership and queue room
    always @(posedge clk) begin
        if (ring_rst || stripe_start_q) begin
            for (d = 0; d < 2; d = d + 1) begin
                first_owned_q[d] <= 1'b0;
                first_prop_q[d] <= 1'b0;
                window_reserved_q[d] <= 4'd0;
                refs_reserved_q[d] <= 4'd0;
                window_count_q[d] <= 4'd0;
                refs_count_q[d] <= 4'd0;
                window_tail_q[d] <= {{(W-1){1'b0}}, 1'b1};
                window_head_q[d] <= {{(W-1){1'b0}}, 1'b1};
                ref_tail_q[d] <= {{(R-1){1'b0}}, 1'b1};
                ref_head_q[d] <= {{(R-1){1'b0}}, 1'b1};
            end
        end else begin
            for (d = 0; d < 2; d = d + 1) begin
                // the first-row pair belongs to one entry until its round starts
                if (stream_start[d]) begin
                    first_owned_q[d] <= 1'b1;
                    first_prop_q[d] <= prop_first[d] || (prop_pending_q[d] && entry_inner[2*d+stream_start_entry[d]]);
                end else if (load && load_step == 4'd0 && current_kind_q != KIND_QUARTER && current_direction_q == d[0]) begin
                    first_owned_q[d] <= 1'b0;
                end

                // room counted from the first word of a row
                window_reserved_q[d] <= window_reserved_q[d]
                    + {3'd0, stream_grant[2+d] && !stream_merge[2+d]} + {3'd0, stream_ahead_grant[2+d]}
                    - {3'd0, round_pop[d]};
                refs_reserved_q[d] <= refs_reserved_q[d]
                    + {3'd0, stream_grant[4+d] && !stream_merge[4+d]} + {3'd0, stream_ahead_grant[4+d]}
                    - {3'd0, round_pop[d]};
                window_count_q[d] <= window_count_q[d] + {3'd0, window_arrive[d]} - {3'd0, round_pop[d]};
                refs_count_q[d] <= refs_count_q[d] + {3'd0, refs_arrive[d]} - {3'd0, round_pop[d]};
                if (|window_write[W*d +: W])
                    window_tail_q[d] <= {window_tail_q[d][W-2:0], window_tail_q[d][W-1]};
                if (round_pop[d])
                    window_head_q[d] <= {window_head_q[d][W-2:0], window_head_q[d][W-1]};
                if (|ref_write[R*d +: R])
                    ref_tail_q[d] <= {ref_tail_q[d][R-2:0], ref_tail_q[d][R-1]};
                if (round_pop[d])
                    ref_head_q[d] <= {ref_head_q[d][R-2:0], ref_head_q[d][R-1]};
            end
        end
    end

    // A copy of the searched banks for the broadcast select, so that the wide select is not driven from
    // the bank flops that the placement holds next to the rest of the scheduler. It is kept so that
    // synthesis does not merge it with them.
    reg  [1:0]   read_bank_next;

    always @* begin
        for (d = 0; d < 2; d = d + 1) begin
            if (ring_rst || stripe_start_q)
                read_bank_next[d] = 1'b0;
            else if (set_state_q[d] == SET_FREE && fill_state_q[d] == SET_FILLED)
                read_bank_next[d] = fill_bank_q;
            else
                read_bank_next[d] = active_bank_q[d];
        end
    end

    (* keep *) always @(posedge clk)
        level_read_bank <= read_bank_next;

    // quarter window states
    wire quarter_decided [0:1];
    assign quarter_decided[0] = decide && decide_kind == KIND_QUARTER && decide_direction == 1'b0;
    assign quarter_decided[1] = decide && decide_kind == KIND_QUARTER && decide_direction == 1'b1;

    always @(posedge clk) begin
        if (ring_rst || stripe_start_q) begin
            fill_bank_q <= 1'b1;
            for (d = 0; d < 2; d = d + 1) begin
                set_state_q[d] <= SET_FREE;
                fill_state_q[d] <= SET_FREE;
                active_bank_q[d] <= 1'b0;
                round_reuse_q[d] <= 1'b0;
                fill_reuse_q[d] <= 1'b0;
                fill_round_q[d] <= 3'd0;
                fill_row_q[d] <= 4'd0;
                wrap_done_q[d] <= 7'd0;
                set_refs_q[d] <= 4'd0;
                set_round_q[d] <= 4'd0;
                set_wait_q[d] <= 4'd0;
            end
        end else begin
            if (quarter_start)
                fill_bank_q <= start_bank;
            for (d = 0; d < 2; d = d + 1) begin
                // filling bank
                case (fill_state_q[d])
                    SET_FREE: begin
                        if (quarter_start) begin
                            fill_state_q[d] <= SET_FILL;
                            fill_reuse_q[d] <= 1'b0;
                            fill_round_q[d] <= 3'd0;
                            fill_row_q[d] <= 4'd0;
                            wrap_done_q[d] <= 7'd0;
                            set_refs_q[d] <= 4'd0;
                        end
                    end
                    SET_FILL: begin
                        if (wrap_grant[d] && !round_wrap[d]) begin
                            fill_row_q[d] <= (fill_row_q[d] == 4'd11) ? 4'd0 : fill_row_q[d] + 4'd1;
                            if (fill_row_q[d] == 4'd11) begin
                                fill_round_q[d] <= fill_round_q[d] + 3'd1;
                                fill_reuse_q[d] <= fill_plan_reuse_q[d];
                            end
                        end
                        if (wrap_arrive[d] && wrap_tag_bank_q[d][2] == fill_bank_q)
                            wrap_done_q[d] <= wrap_done_q[d] + 7'd1;
                        if (quarter_ref_arrive[d])
                            set_refs_q[d] <= set_refs_q[d] + 4'd1;
                        if (wrap_done_q[d] == 7'd60 && set_refs_q[d] == 4'd8)
                            fill_state_q[d] <= SET_FILLED;
                    end
                    SET_FILLED: begin
                        if (set_state_q[d] == SET_FREE)
                            fill_state_q[d] <= SET_FREE;
                    end
                    default: fill_state_q[d] <= SET_FREE;
                endcase

                // searched bank
                case (set_state_q[d])
                    SET_FREE: begin
                        if (fill_state_q[d] == SET_FILLED) begin
                            set_state_q[d] <= SET_ROUNDS;
                            active_bank_q[d] <= fill_bank_q;
                            set_round_q[d] <= 4'd0;
                            set_wait_q[d] <= 4'd0;
                        end
                    end
                    SET_ROUNDS: begin
                        if (quarter_decided[d]) begin
                            set_round_q[d] <= set_round_q[d] + 4'd1;
                            round_reuse_q[d] <= round_plan_reuse_q[d];
                            if (set_round_q[d] != 4'd10)
                                set_wait_q[d] <= 4'd12;
                        end else if (set_wait_q[d] != 4'd0) begin
                            // a round's wrap is granted in every cycle
                            set_wait_q[d] <= set_wait_q[d] - 4'd1;
                        end
                        if (set_round_q[d] == 4'd11
                            && !(current_valid_q && current_kind_q == KIND_QUARTER && current_direction_q == d[0])
                            && !(next_valid_q && next_kind_q == KIND_QUARTER && next_direction_q == d[0]))
                            set_state_q[d] <= SET_FREE;
                    end
                    default: set_state_q[d] <= SET_FREE;
                endcase
            end
        end
    end

    // wrap geometry, taken with the round's decision and with each fill round; a fill starts at round -5
    always @(posedge clk) begin
        for (d = 0; d < 2; d = d + 1) begin
            if (quarter_decided[d])
                round_geometry_q[d] <= round_plan_q[d];
            if (quarter_start)
                fill_geometry_q[d] <= start_plan_q;
            else if (fill_state_q[d] == SET_FILL && wrap_grant[d] && !round_wrap[d] && fill_row_q[d] == 4'd11)
                fill_geometry_q[d] <= fill_plan_q[d];
        end
    end

    // ring address of the wrap rows of each bank, one row further per wrap
    always @(posedge clk) begin
        for (d = 0; d < 2; d = d + 1) begin
            for (n = 0; n < 2; n = n + 1) begin
                if (quarter_start && start_bank == n[0])
                    wrap_base_q[d][n] <= quarter_start_base_q;
                else if (wrap_grant[d] && wrap_bank[d] == n[0])
                    wrap_base_q[d][n] <= wrap_next_base[d];
            end
        end
    end

    // propagation latency: from the cycle the parent's final cost sits in the engines to the cycle the
    // child's first word sits in the read-data register, both counted
    always @(posedge clk) begin
        if (ring_rst || stripe_start_q) begin
            prop_valid <= 1'b0;
            prop_cycles <= 4'd0;
            for (d = 0; d < 2; d = d + 1) begin
                prop_pending_q[d] <= 1'b0;
                prop_count_q[d] <= 4'd0;
            end
        end else begin
            prop_valid <= 1'b0;
            for (d = 0; d < 2; d = d + 1) begin
                if (result_quarter_hot[d] || result_parent_hot[d]) begin
                    prop_pending_q[d] <= 1'b1;
                    prop_count_q[d] <= 4'd5;
                end else if (prop_pending_q[d] && prop_count_q[d] != 4'd15) begin
                    prop_count_q[d] <= prop_count_q[d] + 4'd1;
                end
            end
            for (m = 0; m < 4; m = m + 1) begin
                if (tag_valid_q[m][2] && tag_prop_q[m][2] && prop_pending_q[m/2]) begin
                    prop_valid <= 1'b1;
                    prop_cycles <= prop_count_q[m/2];
                    prop_pending_q[m/2] <= 1'b0;
                end
            end
        end
    end

endmodule
