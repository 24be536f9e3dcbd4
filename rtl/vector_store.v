module vector_store #(
    parameter ROWS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   entry_rst,
    input  wire         scan_enable,
    input  wire         stripe_start,
    input  wire [7:0]   cfg_height32,
    input  wire [7:0]   cfg_conf_penalty,

    input  wire [3:0]   quarter_write_row,
    input  wire [8:0]   quarter_vector,
    input  wire         quarter_read_slot,
    input  wire         quarter_read_next,
    output wire [17:0]  quarter_read_vector,

    input  wire [3:0]   half_write_row,
    input  wire [10:0]  half_vector,
    input  wire         half_read_slot,
    input  wire         half_read_next,
    output wire [21:0]  half_read_vector,

    input  wire         full_write,
    input  wire         full_write_next,
    input  wire         full_direction_next,
    input  wire [4:0]   full_bx_next,
    input  wire [1:0]   full_row_next,
    input  wire         full_direction,
    input  wire [4:0]   full_bx,
    input  wire [9:0]   full_by,
    input  wire [24:0]  full_entry,

    input  wire         vec_rd_en,
    input  wire [4:0]   vec_rd_bx,
    input  wire [9:0]   vec_rd_by,
    output wire [9:0]   vec_rd_qx,
    output wire [6:0]   vec_rd_qy,
    output wire [7:0]   vec_rd_conf,
    output reg  [9:0]   vec_rows_done,
    input  wire [9:0]   vec_hold,
    output wire [9:0]   search_hold
);

    localparam SLOT_BITS = (ROWS > 2) ? 2 : 1;

    genvar r;
    genvar c;
    genvar k;

    // predictors of the outer rows, one shift register per slot and direction: a block row is written in
    // column order and read once in column order from the head, so neither side needs a multiplexer
    wire [8:0]  quarter_head [0:3];
    wire [10:0] half_head [0:3];

    // Queue entries alternate in polarity, the newest one true, so that every entry loads the inverting
    // output of the entry behind it without an inverter.
    function automatic [175:0] entry_polarity;
        input integer entries;
        input integer width;
        integer b;
        begin
            entry_polarity = 176'd0;
            for (b = 0; b < entries * width; b = b + 1)
                entry_polarity[b] = (entries - 1 - b / width) % 2 == 1;
        end
    endfunction

    localparam [71:0]  QUARTER_INVERTED = entry_polarity(8, 9);
    localparam [175:0] HALF_INVERTED = entry_polarity(16, 11);

    // A read shifts its rows one cycle late, so that every row gate takes flops alone. No start follows
    // a start directly, and a slot is written again only after its next row has been searched, so no
    // read sees the old head and no write meets the late shift.
    reg  [1:0]  quarter_shift;
    reg  [1:0]  half_shift;

    always @(posedge clk) begin
        if (rst) begin
            quarter_shift <= 2'd0;
            half_shift <= 2'd0;
        end else begin
            quarter_shift <= {quarter_read_next & quarter_read_slot, quarter_read_next & ~quarter_read_slot};
            half_shift <= {half_read_next & half_read_slot, half_read_next & ~half_read_slot};
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : quarter_row
            wire        shift_clk;
            reg  [71:0] vector_q;
            clock_gate u_gate (
                .clk         (clk),
                .enable      (quarter_write_row[k] | quarter_shift[k/2] | rst),
                .test_enable (scan_enable),
                .gated_clk   (shift_clk)
            );
            wire [71:0] vector = vector_q ^ QUARTER_INVERTED;
            always @(posedge shift_clk)
                vector_q <= {quarter_vector, vector[71:9]} ^ QUARTER_INVERTED;
            assign quarter_head[k] = vector[8:0];
        end
        for (k = 0; k < 4; k = k + 1) begin : half_row
            wire         shift_clk;
            reg  [175:0] vector_q;
            clock_gate u_gate (
                .clk         (clk),
                .enable      (half_write_row[k] | half_shift[k/2] | rst),
                .test_enable (scan_enable),
                .gated_clk   (shift_clk)
            );
            wire [175:0] vector = vector_q ^ HALF_INVERTED;
            always @(posedge shift_clk)
                vector_q <= {half_vector, vector[175:11]} ^ HALF_INVERTED;
            assign half_head[k] = vector[10:0];
        end
    endgenerate

    assign quarter_read_vector = quarter_read_slot ? {quarter_head[3], quarter_head[2]} : {quarter_head[1], quarter_head[0]};
    assign half_read_vector = half_read_slot ? {half_head[3], half_head[2]} : {half_head[1], half_head[0]};

    // full-level vectors, one block row per slot: cm vectors with the curvature until the confidence
    // replaces it, and mc vectors for the agreement
    wire [SLOT_BITS-1:0]  write_slot;
    wire [SLOT_BITS-1:0]  count_slot;
    wire [25*32*ROWS-1:0] full_rows;
    wire [17*32*ROWS-1:0] mc_rows;
    wire [ROWS-1:0]       row_complete;
    wire                  count_step;
    wire                  conf_write;
    reg  [4:0]            conf_bx_e_inverted;
    wire [4:0]            conf_bx_e = ~conf_bx_e_inverted;
    reg  [9:0]            conf_qx_e_inverted;
    wire [9:0]            conf_qx_e = ~conf_qx_e_inverted;
    reg  [6:0]            conf_qy_e_inverted;
    wire [6:0]            conf_qy_e = ~conf_qy_e_inverted;
    reg  [7:0]            conf_e;
    wire [24:0]           entry_data = conf_write ? {conf_qx_e, conf_qy_e, conf_e} : full_entry;

    assign write_slot = full_by[SLOT_BITS-1:0];

    // row and column selects of the next write, set further down, so that each entry gate takes an
    // AND-OR of flops
    reg  [ROWS-1:0]       cm_row_q;
    reg  [ROWS-1:0]       mc_row_q;
    reg  [ROWS-1:0]       conf_row_q;
    reg  [31:0]           write_column_q;
    reg  [31:0]           conf_column_q;
    assign count_slot = vec_rows_done[SLOT_BITS-1:0];

    generate
        for (r = 0; r < ROWS; r = r + 1) begin : row
            reg  [6:0] filled_q;
            for (c = 0; c < 32; c = c + 1) begin : block
                wire        entry_clk;
                wire        mc_clk;
                reg  [24:0] entry_q;
                reg  [16:0] mc_q;
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      ((cm_row_q[r] & write_column_q[c]) | (conf_row_q[r] & conf_column_q[c]) | entry_rst[c/4]),
                    .test_enable (scan_enable),
                    .gated_clk   (entry_clk)
                );
                always @(posedge entry_clk)
                    entry_q <= entry_data;
                clock_gate u_mc_gate (
                    .clk         (clk),
                    .enable      ((mc_row_q[r] & write_column_q[c]) | entry_rst[c/4]),
                    .test_enable (scan_enable),
                    .gated_clk   (mc_clk)
                );
                always @(posedge mc_clk)
                    mc_q <= full_entry[24:8];
                assign full_rows[25*(32*r+c) +: 25] = entry_q;
                assign mc_rows[17*(32*r+c) +: 17] = mc_q;
            end
            always @(posedge clk) begin
                if (rst || stripe_start || (count_step && count_slot == r))
                    filled_q <= 7'd0;
                else if (full_write && write_slot == r)
                    filled_q <= filled_q + 7'd1;
            end
            assign row_complete[r] = (filled_q == 7'd64);
        end
    endgenerate

    // published count: both directions final below it, confidences final below it but one, or everywhere
    // once it reaches the last row. It is raised when the stage starts on a row, so the confidences of
    // block bx follow within 8 + 2 bx cycles and the filter takes the count 8 cycles late.
    reg  [9:0]  conf_rows;
    reg  [9:0]  conf_begun;
    reg  [7:0]  height32;

    // The height is registered here, because the settings sit at the top of the arm. It changes in the
    // cycle after a stripe start, and nothing below acts on it before a row is complete.
    always @(posedge clk)
        height32 <= cfg_height32;

    wire [9:0]  row_count = {height32, 2'b00};
    wire [9:0]  last_row = row_count - 10'd1;
    wire        count_last = (vec_rows_done == last_row);

    assign count_step = (vec_rows_done != row_count) && row_complete[count_slot]
                        && (count_last ? conf_begun > vec_rows_done : conf_begun >= vec_rows_done);

    always @(posedge clk) begin
        if (rst || stripe_start)
            vec_rows_done <= 10'd0;
        else if (count_step)
            vec_rows_done <= vec_rows_done + 10'd1;
    end

    // a row may start once the mc vectors of the row four above it have served their last confidence
    wire [9:0]  agreed_hold = (conf_rows > 10'd1) ? conf_rows - 10'd1 : 10'd0;

    assign search_hold = (agreed_hold < vec_hold) ? agreed_hold : vec_hold;

    // confidence stage, one block per cycle through a row once the row below has its vectors. The whole
    // stage waits in a cycle that writes a searched vector, because the two share the entry input.
    wire [SLOT_BITS-1:0] conf_slot = conf_rows[SLOT_BITS-1:0];
    wire [SLOT_BITS-1:0] conf_next_slot = conf_slot + 1'b1;
    wire        conf_on_last = (conf_rows == last_row);
    wire        advance = !full_write;
    reg         conf_running;
    reg  [4:0]  conf_column;
    reg  [31:0] conf_column_hot;
    reg         valid_a;
    reg         valid_b;
    reg         valid_c;
    reg         valid_d;
    reg         valid_e;
    reg         last_a;
    reg         last_b;
    reg         last_c;
    reg         last_d;
    reg         last_e;
    wire        conf_busy = conf_running | valid_a | valid_b | valid_c | valid_d | valid_e;
    wire        conf_start = !conf_busy && (conf_rows != row_count)
                             && (conf_on_last ? (vec_rows_done == conf_rows) && row_complete[conf_slot]
                                              : (vec_rows_done > conf_rows) && row_complete[conf_next_slot]);

    assign conf_write = valid_e && advance;

    always @(posedge clk) begin
        if (rst || stripe_start) begin
            conf_rows <= 10'd0;
            conf_begun <= 10'd0;
            conf_running <= 1'b0;
            conf_column <= 5'd0;
            conf_column_hot <= 32'd1;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
            valid_e <= 1'b0;
        end else begin
            if (conf_start) begin
                conf_running <= 1'b1;
                conf_begun <= conf_begun + 10'd1;
            end
            if (advance) begin
                valid_a <= conf_running;
                valid_b <= valid_a;
                valid_c <= valid_b;
                valid_d <= valid_c;
                valid_e <= valid_d;
                if (conf_running) begin
                    conf_column <= conf_column + 5'd1;
                    conf_column_hot <= {conf_column_hot[30:0], conf_column_hot[31]};
                    if (conf_column == 5'd31)
                        conf_running <= 1'b0;
                end
                if (valid_e && last_e)
                    conf_rows <= conf_rows + 10'd1;
            end
        end
    end

    // cm vector and curvature of the block. The column is kept one-hot beside its count, so that the
    // entry select starts from flops.
    reg  [ROWS-1:0] conf_row_hot;
    reg  [24:0]     conf_column_pick [0:ROWS-1];
    reg  [24:0]     conf_entry;
    integer         i;
    integer         j;

    always @* begin
        conf_row_hot = {{(ROWS-1){1'b0}}, 1'b1} << conf_slot;
        conf_entry = 25'd0;
        for (i = 0; i < ROWS; i = i + 1) begin
            conf_column_pick[i] = 25'd0;
            for (j = 0; j < 32; j = j + 1)
                conf_column_pick[i] = conf_column_pick[i] | (full_rows[25*(32*i+j) +: 25] & {25{conf_column_hot[j]}});
            conf_entry = conf_entry | (conf_column_pick[i] & {25{conf_row_hot[i]}});
        end
    end

    // the stage's gate opens on a flop set from the next write and the stage's next state
    wire        conf_running_after = conf_start | (conf_running & ~(advance & (conf_column == 5'd31)));
    wire        conf_busy_after = conf_running_after
                                  | (advance ? conf_running | valid_a | valid_b | valid_c | valid_d
                                             : valid_a | valid_b | valid_c | valid_d | valid_e);
    reg         stage_open;
    wire        stage_clk;

    always @(posedge clk) begin
        if (rst || stripe_start)
            stage_open <= 1'b0;
        else
            stage_open <= ~full_write_next & conf_busy_after;
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_open | rst),
        .test_enable (scan_enable),
        .gated_clk   (stage_clk)
    );

    // Stages a, c and e hold their copies inverted, so that each stage loads the inverting outputs of
    // the one before it without inverters.
    reg  [4:0]  bx_a_inverted;
    wire [4:0]  bx_a = ~bx_a_inverted;
    reg  [9:0]  qx_a_inverted;
    wire [9:0]  qx_a = ~qx_a_inverted;
    reg  [6:0]  qy_a_inverted;
    wire [6:0]  qy_a = ~qy_a_inverted;
    reg  [7:0]  curv_a_inverted;
    wire [7:0]  curv_a = ~curv_a_inverted;

    always @(posedge stage_clk) begin
        bx_a_inverted <= ~conf_column;
        qx_a_inverted <= ~conf_entry[24:15];
        qy_a_inverted <= ~conf_entry[14:8];
        curv_a_inverted <= ~conf_entry[7:0];
        last_a <= (conf_column == 5'd31);
    end

    // mono block at the centre of the match, clamped to the stripe
    wire [10:0] centre_x = {qx_a[9], qx_a} + 11'd16;
    wire [7:0]  centre_y = {qy_a[6], qy_a} + 8'd16;
    wire [6:0]  column_sum = {2'd0, bx_a} + {centre_x[10], centre_x[10:5]};
    wire [4:0]  match_column = column_sum[6] ? 5'd0 : (column_sum[5] ? 5'd31 : column_sum[4:0]);
    wire        row_up = centre_y[7] && (conf_rows != 10'd0);
    wire        row_down = centre_y[5] && !centre_y[7] && !conf_on_last;
    wire [SLOT_BITS-1:0] match_slot = row_up ? conf_slot - 1'b1 : (row_down ? conf_next_slot : conf_slot);

    // The match entry is held one-hot, one flop per entry, so that each select drives the 17 bits of
    // its own entry and the pick below is a single AND-OR.
    reg  [32*ROWS-1:0] match_hot;
    integer            u;
    integer            v;

    always @* begin
        for (u = 0; u < ROWS; u = u + 1)
            for (v = 0; v < 32; v = v + 1)
                match_hot[32*u+v] = (match_slot == u) && (match_column == v);
    end

    reg  [4:0]  bx_b;
    reg  [32*ROWS-1:0] match_hot_b;
    reg  [9:0]  qx_b;
    reg  [6:0]  qy_b;
    reg  [7:0]  curv_b;

    always @(posedge stage_clk) begin
        bx_b <= bx_a;
        match_hot_b <= match_hot;
        qx_b <= qx_a;
        qy_b <= qy_a;
        curv_b <= curv_a;
        last_b <= last_a;
    end

    // its mc vector
    reg  [16:0] match_entry;
    integer     t;

    always @* begin
        match_entry = 17'd0;
        for (t = 0; t < 32 * ROWS; t = t + 1)
            match_entry = match_entry | (mc_rows[17*t +: 17] & {17{match_hot_b[t]}});
    end

    wire [9:0]  match_qx = match_entry[16:7];
    wire [6:0]  match_qy = match_entry[6:0];

    reg  [4:0]  bx_c_inverted;
    wire [4:0]  bx_c = ~bx_c_inverted;
    reg  [9:0]  qx_c_inverted;
    wire [9:0]  qx_c = ~qx_c_inverted;
    reg  [6:0]  qy_c_inverted;
    wire [6:0]  qy_c = ~qy_c_inverted;
    reg  [7:0]  curv_c_inverted;
    wire [7:0]  curv_c = ~curv_c_inverted;
    reg  [10:0] sum_x_c;
    reg  [7:0]  abs_y_c;

    // the y sum leaves as its magnitude, and the x sum's sign is applied in the next stage
    wire [10:0] sum_x = {qx_b[9], qx_b} + {match_qx[9], match_qx};
    wire [7:0]  sum_y = {qy_b[6], qy_b} + {match_qy[6], match_qy};

    always @(posedge stage_clk) begin
        bx_c_inverted <= ~bx_b;
        qx_c_inverted <= ~qx_b;
        qy_c_inverted <= ~qy_b;
        curv_c_inverted <= ~curv_b;
        last_c <= last_b;
        sum_x_c <= sum_x;
        abs_y_c <= sum_y[7] ? 8'd0 - sum_y : sum_y;
    end

    // Local copy of the penalty, one cycle behind the setting. The setting changes only on a stripe
    // start, which also empties this stage, and the stripe's first confidence comes many cycles later.
    reg  [7:0]  penalty_q;
    reg         penalty_any_q;

    always @(posedge clk) begin
        penalty_q <= cfg_conf_penalty;
        penalty_any_q <= cfg_conf_penalty != 8'd0;
    end

    // |x| is the complement plus one for a negative x, and that one goes in as the carry of the sum
    wire [10:0] ones_x = sum_x_c ^ {11{sum_x_c[10]}};
    wire [12:0] distance_carry = {1'b0, ones_x, 1'b1} + {4'd0, abs_y_c, sum_x_c[10]};
    wire [11:0] distance = distance_carry[12:1];

    reg  [4:0]  bx_d;
    reg  [9:0]  qx_d;
    reg  [6:0]  qy_d;
    reg  [7:0]  curv_d;
    reg  [15:0] penalty_d;
    reg         far_d;

    // A distance above 255 leaves no agreement for any penalty but 0. Its low byte goes to the
    // multiplier without a limit and the excess is flagged beside the product, which for a penalty of
    // 0 is 0 as it was with the limit.
    always @(posedge stage_clk) begin
        bx_d <= bx_c;
        qx_d <= qx_c;
        qy_d <= qy_c;
        curv_d <= curv_c;
        last_d <= last_c;
        penalty_d <= distance[7:0] * penalty_q;
        far_d <= distance[11:8] != 4'd0;
    end

    // Weight by the agreement 255 - penalty, which is the complement of the penalty's low byte. A
    // penalty of 255 or more, or a distance above 255 with any penalty, clears the product afterwards,
    // so that the limit does not sit in front of the multiplier.
    wire        disagree = (penalty_d >= 16'd255) || (far_d && penalty_any_q);
    wire [7:0]  agree = ~penalty_d[7:0];
    wire [15:0] weighted = curv_d * agree + 16'd128;

    always @(posedge stage_clk) begin
        conf_bx_e_inverted <= ~bx_d;
        conf_qx_e_inverted <= ~qx_d;
        conf_qy_e_inverted <= ~qy_d;
        conf_e <= disagree ? 8'd0 : weighted[15:8];
        last_e <= last_d;
    end

    // entry selects of the next cycle: a searched vector from the select, or a confidence from stage e
    wire                 conf_write_next = ~(rst | stripe_start) & ~full_write_next & (advance ? valid_d : valid_e);
    wire [9:0]           conf_rows_next = (rst || stripe_start) ? 10'd0
                                          : (advance && valid_e && last_e) ? conf_rows + 10'd1 : conf_rows;
    wire [4:0]           conf_bx_next = (stage_open | rst) ? bx_d : conf_bx_e;
    integer              w;

    always @(posedge clk) begin
        for (w = 0; w < ROWS; w = w + 1) begin
            cm_row_q[w] <= full_write_next & ~full_direction_next & (full_row_next[SLOT_BITS-1:0] == w);
            mc_row_q[w] <= full_write_next & full_direction_next & (full_row_next[SLOT_BITS-1:0] == w);
            conf_row_q[w] <= conf_write_next & (conf_rows_next[SLOT_BITS-1:0] == w);
        end
        write_column_q <= 32'd1 << full_bx_next;
        conf_column_q <= 32'd1 << conf_bx_next;
    end

    // warp and filter read port: the request comes from across the die, so it is registered here with
    // its entry already decoded, and the entry is read in the next cycle
    reg  [32*ROWS-1:0] entry_hot;
    reg                read_valid;
    reg  [24:0]        read_entry;
    integer            m;
    integer            n;
    integer            h;

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= vec_rd_en;
    end

    always @(posedge clk) begin
        for (m = 0; m < ROWS; m = m + 1)
            for (n = 0; n < 32; n = n + 1)
                entry_hot[32*m+n] <= (vec_rd_by[SLOT_BITS-1:0] == m) && (vec_rd_bx == n);
    end

    always @* begin
        read_entry = 25'd0;
        for (h = 0; h < 32 * ROWS; h = h + 1)
            read_entry = read_entry | (full_rows[25*h +: 25] & {25{entry_hot[h]}});
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid | rst),
        .test_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    // the read entry is held inverted, so that the ports take the flops' own outputs
    reg  [24:0] read_entry_inverted;

    always @(posedge read_clk)
        read_entry_inverted <= ~read_entry;

    assign vec_rd_qx = ~read_entry_inverted[24:15];
    assign vec_rd_qy = ~read_entry_inverted[14:8];
    assign vec_rd_conf = ~read_entry_inverted[7:0];

endmodule
