// stands in for search_core: vectors come from the case's vectors.txt, and
// its random ring reads are checked against a pyramid built here
module search_standin (
    input  logic          clk,
    input  logic          rst,
    input  logic          stripe_start,
    input  logic [7:0]    cfg_height32,

    input  logic [12:0]   full_lines_mono,
    input  logic [12:0]   full_lines_color,
    input  logic [11:0]   half_lines_mono,
    input  logic [11:0]   half_lines_color,
    input  logic [10:0]   quarter_lines_mono,
    input  logic [10:0]   quarter_lines_color,
    output logic [12:0]   hold_full,
    output logic [11:0]   hold_half,
    output logic [10:0]   hold_quarter,

    output logic [3:0]    rd_full_valid,
    output logic [31:0]   rd_full_addr,
    input  logic [1023:0] rd_full_data,
    output logic [1:0]    rd_half_valid,
    output logic [15:0]   rd_half_addr,
    input  logic [255:0]  rd_half_data,
    output logic [1:0]    rd_quarter_valid,
    output logic [15:0]   rd_quarter_addr,
    input  logic [127:0]  rd_quarter_data,

    input  logic          vec_rd_en,
    input  logic [4:0]    vec_rd_bx,
    input  logic [9:0]    vec_rd_by,
    output logic [9:0]    vec_rd_qx,
    output logic [6:0]    vec_rd_qy,
    output logic [7:0]    vec_rd_conf,
    output logic [9:0]    vec_rows_done,
    input  logic [9:0]    vec_hold,

    input  int            read_percent,
    input  int            row_lag,
    output int            errors,
    output longint        reads_checked
);

    localparam int MAX_LINES = 8160;

    string       case_dir;

    int          stripe_count;
    int          heights [16];
    int          stripe;
    int          height;
    int          first_block;
    int          vector_qx [$];
    int          vector_qy [$];
    int          vector_conf [$];
    logic [31:0] mono_beats [$];
    logic [31:0] color_beats [$];
    int          first_beat;

    // images of the current stripe, one bit string per line
    logic [2559:0] full_image [2][MAX_LINES];
    logic [1279:0] half_image [2][MAX_LINES/2];
    logic [639:0]  quarter_image [2][MAX_LINES/4];

    function automatic int pixel(int image, int line, int x);
        logic [31:0] beat;
        beat = (image == 0) ? mono_beats[first_beat + line*128 + x/2] : color_beats[first_beat + line*128 + x/2];
        return (x % 2 == 0) ? int'(beat[9:0]) : int'(beat[25:16]);
    endfunction

    task automatic load_case();
        int          file;
        int          value;
        int          bx;
        int          by;
        int          qx;
        int          qy;
        int          conf;
        int          qx_mc;
        int          qy_mc;
        logic [31:0] word;
        string       name;
        if (!$value$plusargs("case=%s", name))
            name = "still";
        case_dir = {"tests/cases/", name};
        file = $fopen({case_dir, "/params.hex"}, "r");
        if (file == 0)
            $fatal(1, "search stand-in: no params.hex in %s", case_dir);
        void'($fscanf(file, "%h", stripe_count));
        for (int s = 0; s < stripe_count; s++) begin
            void'($fscanf(file, "%h", value));
            heights[s] = 32 * ((value & 255) == 0 ? 1 : (value & 255));
            void'($fscanf(file, "%h", value));
            void'($fscanf(file, "%h", value));
            void'($fscanf(file, "%h", value));
        end
        $fclose(file);
        file = $fopen({case_dir, "/vectors.txt"}, "r");
        if (file == 0)
            $fatal(1, "search stand-in: no vectors.txt in %s", case_dir);
        while ($fscanf(file, "%d %d %d %d %d %d %d", bx, by, qx, qy, conf, qx_mc, qy_mc) == 7) begin
            vector_qx.push_back(qx);
            vector_qy.push_back(qy);
            vector_conf.push_back(conf);
        end
        $fclose(file);
        file = $fopen({case_dir, "/mono.hex"}, "r");
        while ($fscanf(file, "%h", word) == 1)
            mono_beats.push_back(word);
        $fclose(file);
        file = $fopen({case_dir, "/color.hex"}, "r");
        while ($fscanf(file, "%h", word) == 1)
            color_beats.push_back(word);
        $fclose(file);
    endtask

    // pyramid of the stripe, rounded after each pair
    task automatic build_levels();
        int pair;
        int upper;
        int lower;
        int half_pair [2][256];
        for (int image = 0; image < 2; image++) begin
            for (int line = 0; line < height; line++)
                for (int x = 0; x < 256; x++)
                    full_image[image][line][10*x +: 10] = 10'(pixel(image, line, x));
            for (int y = 0; y < height / 2; y++)
                for (int x = 0; x < 128; x++) begin
                    upper = (pixel(image, 2*y, 2*x) + pixel(image, 2*y, 2*x+1) + 1) >> 1;
                    lower = (pixel(image, 2*y+1, 2*x) + pixel(image, 2*y+1, 2*x+1) + 1) >> 1;
                    half_image[image][y][10*x +: 10] = 10'((upper + lower + 1) >> 1);
                end
            for (int y = 0; y < height / 4; y++)
                for (int x = 0; x < 64; x++) begin
                    upper = (int'(half_image[image][2*y][20*x +: 10]) + int'(half_image[image][2*y][20*x+10 +: 10]) + 1) >> 1;
                    lower = (int'(half_image[image][2*y+1][20*x +: 10]) + int'(half_image[image][2*y+1][20*x+10 +: 10]) + 1) >> 1;
                    quarter_image[image][y][10*x +: 10] = 10'((upper + lower + 1) >> 1);
                end
        end
    endtask

    initial begin
        load_case();
        stripe = -1;
        height = 32;
        first_block = 0;
        first_beat = 0;
        errors = 0;
        reads_checked = 0;
    end

    always @(posedge clk) begin
        if (stripe_start) begin
            if (stripe >= 0) begin
                first_block += 32 * (height / 8);
                first_beat += 128 * height;
            end
            stripe <= stripe + 1;
            height = heights[stripe + 1];
            build_levels();
        end
    end

    // progress and holds
    int lines_in;
    int half_in;
    int quarter_in;
    int rows_done;

    always_comb begin
        lines_in = (full_lines_mono < full_lines_color) ? full_lines_mono : full_lines_color;
        half_in = (half_lines_mono < half_lines_color) ? half_lines_mono : half_lines_color;
        quarter_in = (quarter_lines_mono < quarter_lines_color) ? quarter_lines_mono : quarter_lines_color;
        rows_done = 0;
        while (rows_done < height / 8 &&
               (lines_in >= height || lines_in >= 8 * rows_done + 8 + row_lag))
            rows_done++;
    end

    always @(posedge clk) begin
        if (rst) begin
            vec_rows_done <= 0;
            hold_full <= 0;
            hold_half <= 0;
            hold_quarter <= 0;
        end else begin
            vec_rows_done <= 10'(rows_done);
            hold_full <= 13'((lines_in > 40) ? lines_in - 40 : 0);
            hold_half <= 12'((half_in > 20) ? half_in - 20 : 0);
            hold_quarter <= 11'((quarter_in > 20) ? quarter_in - 20 : 0);
        end
    end

    // cycle in which the count made each row's confidences final, counted once the count of a new stripe is 0
    longint standin_cycle = 0;
    longint conf_final_at [0:MAX_LINES/8-1];
    bit     count_fresh = 1'b0;

    always @(posedge clk) begin
        standin_cycle = standin_cycle + 1;
        if (rst || stripe_start) begin
            foreach (conf_final_at[r]) conf_final_at[r] = -1;
            count_fresh = 1'b0;
        end else begin
            if (vec_rows_done == 0)
                count_fresh = 1'b1;
            if (count_fresh)
                for (int r = 0; r < height / 8; r++)
                    if (conf_final_at[r] < 0 && (r + 1 < int'(vec_rows_done) || int'(vec_rows_done) == height / 8))
                        conf_final_at[r] = standin_cycle;
        end
    end

    // vector reads, answered two cycles after the request as the store does
    logic        read_valid = 1'b0;
    logic [4:0]  read_bx;
    logic [9:0]  read_by;

    always @(posedge clk) begin
        read_valid <= vec_rd_en;
        read_bx <= vec_rd_bx;
        read_by <= vec_rd_by;
        if (vec_rd_en && (int'(vec_rd_by) >= int'(vec_rows_done) || vec_rd_by < vec_hold)) begin
            $display("ERROR vector read of row %0d outside rows %0d..%0d", vec_rd_by, vec_hold, vec_rows_done);
            errors++;
        end
        if (read_valid) begin
            vec_rd_qx <= 10'(vector_qx[first_block + 32*read_by + read_bx]);
            vec_rd_qy <= 7'(vector_qy[first_block + 32*read_by + read_bx]);
            // a confidence reads inverted until 8 + 2 bx cycles after the count made it final, so that an early
            // filter read shows
            if (conf_final_at[read_by] >= 0 && standin_cycle >= conf_final_at[read_by] + 8 + 2 * read_bx)
                vec_rd_conf <= 8'(vector_conf[first_block + 32*read_by + read_bx]);
            else
                vec_rd_conf <= ~8'(vector_conf[first_block + 32*read_by + read_bx]);
        end
    end

    // random ring reads, checked two cycles later
    typedef struct {
        logic        valid;
        logic [255:0] data;
        int          line;
        int          word;
    } expect_t;

    expect_t full_expect [4][3];
    expect_t half_expect [2][3];
    expect_t quarter_expect [2][3];

    always @(posedge clk) begin
        int line;
        int word;
        int image;
        int low;
        for (int ch = 0; ch < 4; ch++) begin
            full_expect[ch][2] <= full_expect[ch][1];
            full_expect[ch][1] <= full_expect[ch][0];
            full_expect[ch][0].valid <= 1'b0;
            rd_full_valid[ch] <= 1'b0;
            image = ch / 2;
            low = (lines_in > 40) ? lines_in - 40 : 0;
            if (!rst && stripe >= 0 && lines_in > low + 1 && $urandom_range(99) < read_percent) begin
                line = $urandom_range(lines_in - 1, low);
                if ((line & 1) != (ch & 1))
                    line = (line > low) ? line - 1 : line + 1;
                if (line < lines_in && line >= low) begin
                    word = $urandom_range(9);
                    rd_full_valid[ch] <= 1'b1;
                    rd_full_addr[8*ch +: 8] <= 8'(10 * ((line >> 1) % 24) + word);
                    full_expect[ch][0].valid <= 1'b1;
                    full_expect[ch][0].data <= full_image[image][line][256*word +: 256];
                    full_expect[ch][0].line <= line;
                    full_expect[ch][0].word <= word;
                end
            end
            if (full_expect[ch][2].valid) begin
                reads_checked++;
                if (rd_full_data[256*ch +: 256] !== full_expect[ch][2].data) begin
                    $display("ERROR full ring %0d line %0d word %0d read back wrong", ch,
                             full_expect[ch][2].line, full_expect[ch][2].word);
                    if (errors < 3)
                        $display("  got %h\n  exp %h", rd_full_data[256*ch +: 256], full_expect[ch][2].data);
                    errors++;
                end
            end
        end
        for (int ch = 0; ch < 2; ch++) begin
            half_expect[ch][2] <= half_expect[ch][1];
            half_expect[ch][1] <= half_expect[ch][0];
            half_expect[ch][0].valid <= 1'b0;
            rd_half_valid[ch] <= 1'b0;
            low = (half_in > 20) ? half_in - 20 : 0;
            if (!rst && stripe >= 0 && half_in > low && $urandom_range(99) < read_percent) begin
                line = $urandom_range(half_in - 1, low);
                word = $urandom_range(9);
                rd_half_valid[ch] <= 1'b1;
                rd_half_addr[8*ch +: 8] <= 8'(10 * (line % 25) + word);
                half_expect[ch][0].valid <= 1'b1;
                half_expect[ch][0].data <= {128'd0, half_image[ch][line][128*word +: 128]};
                half_expect[ch][0].line <= line;
                half_expect[ch][0].word <= word;
            end
            if (half_expect[ch][2].valid) begin
                reads_checked++;
                if (rd_half_data[128*ch +: 128] !== half_expect[ch][2].data[127:0]) begin
                    $display("ERROR half ring %0d line %0d word %0d read back wrong", ch,
                             half_expect[ch][2].line, half_expect[ch][2].word);
                    if (errors < 3)
                        $display("  got %h\n  exp %h", rd_half_data[128*ch +: 128], half_expect[ch][2].data[127:0]);
                    errors++;
                end
            end
            quarter_expect[ch][2] <= quarter_expect[ch][1];
            quarter_expect[ch][1] <= quarter_expect[ch][0];
            quarter_expect[ch][0].valid <= 1'b0;
            rd_quarter_valid[ch] <= 1'b0;
            low = (quarter_in > 20) ? quarter_in - 20 : 0;
            if (!rst && stripe >= 0 && quarter_in > low && $urandom_range(99) < read_percent) begin
                line = $urandom_range(quarter_in - 1, low);
                word = $urandom_range(9);
                rd_quarter_valid[ch] <= 1'b1;
                rd_quarter_addr[8*ch +: 8] <= 8'(10 * (line % 25) + word);
                quarter_expect[ch][0].valid <= 1'b1;
                quarter_expect[ch][0].data <= {192'd0, quarter_image[ch][line][64*word +: 64]};
                quarter_expect[ch][0].line <= line;
                quarter_expect[ch][0].word <= word;
            end
            if (quarter_expect[ch][2].valid) begin
                reads_checked++;
                if (rd_quarter_data[64*ch +: 64] !== quarter_expect[ch][2].data[63:0]) begin
                    $display("ERROR quarter ring %0d line %0d word %0d read back wrong", ch,
                             quarter_expect[ch][2].line, quarter_expect[ch][2].word);
                    errors++;
                end
            end
        end
    end

endmodule
