`timescale 1ns/1ps
// Window and reference geometry against a behavioural reading of the ring mapping of the specification; the
// block row's first ring slot is given, as the search units keep it with each block row.
module geometry_tb;

    reg         half;
    reg  [4:0]  bx;
    reg  [9:0]  by;
    reg  [7:0]  px;
    reg  [4:0]  py;
    reg  [12:0] last_line;
    reg  [7:0]  last_address;
    reg  [4:0]  slot;
    wire [3:0]  word;
    wire [5:0]  rotate;
    wire        two_words;
    wire [3:0]  left_count;
    wire [3:0]  right_first;
    wire [7:0]  address;
    wire        odd_line;
    wire [3:0]  top_rows;
    wire [3:0]  bottom_rows;
    wire [3:0]  ref_word;
    wire [5:0]  ref_rotate;
    wire        ref_two;
    wire [7:0]  ref_address;
    int         errors = 0;
    int         checks = 0;

    search_geometry dut (
        .half(half), .bx(bx), .by(by), .px(px), .py(py), .slot(slot), .last_line(last_line), .last_address(last_address),
        .word(word), .rotate(rotate), .two_words(two_words), .left_count(left_count), .right_first(right_first),
        .address(address), .odd_line(odd_line), .top_rows(top_rows), .bottom_rows(bottom_rows),
        .ref_word(ref_word), .ref_rotate(ref_rotate), .ref_two(ref_two), .ref_address(ref_address));

    function automatic int ring_address(int lv, int l);
        if (lv == 0)
            return 10 * ((l >> 1) % 24);
        return 10 * (l % 25);
    endfunction

    function automatic int clip(int v, int lo, int hi);
        return (v < lo) ? lo : (v > hi) ? hi : v;
    endfunction

    task automatic check(input int lv, input int cx, input int cy, input int vx, input int vy, input int height);
        int span, x, b, w, o, two, lc, rf, l, lcl, addr, top, bottom, rb, rw, ro, rt, raddr;
        half = lv[0];
        bx = cx[4:0];
        by = cy[9:0];
        px = vx[7:0];
        py = vy[4:0];
        slot = (cy < 0) ? 0 : (lv == 0) ? (4 * cy) % 24 : (8 * cy) % 25;
        last_line = height - 1;
        last_address = ring_address(lv, height - 1);
        #1;
        span = lv ? 128 : 256;
        x = 8 * cx + vx - 2;
        b = 10 * x;
        w = (b < 0) ? 0 : clip(b / span, 0, 9);
        o = ((b % span) + span) % span;
        two = (x >= 0 && x + 11 <= span - 1 && o + 120 > span) ? 1 : 0;
        lc = clip(-x, 0, 12);
        rf = clip(span - x, 0, 12);
        l = 8 * cy + vy - 1;
        lcl = clip(l, 0, height - 1);
        addr = ring_address(lv, lcl);
        top = clip(-l, 0, 15);
        bottom = (l < 0) ? 15 : clip(height - 1 - l, 0, 15);
        rb = 80 * cx;
        rw = rb / span;
        ro = rb % span;
        rt = (ro + 80 > span) ? 1 : 0;
        raddr = ring_address(lv, clip(8 * cy, 0, height - 1));
        checks++;
        if (word !== w[3:0] || rotate !== o[7:2] || two_words !== two[0] || left_count !== lc[3:0]
            || right_first !== rf[3:0] || address !== addr[7:0] || (lv == 0 && odd_line !== lcl[0])
            || top_rows !== top[3:0] || bottom_rows !== bottom[3:0] || ref_word !== rw[3:0]
            || ref_rotate !== ro[7:2] || ref_two !== rt[0] || ref_address !== raddr[7:0]) begin
            if (errors < 10)
                $display("mismatch level %0d block (%0d,%0d) predictor (%0d,%0d) H %0d: word %0d/%0d rot %0d/%0d two %0d/%0d left %0d/%0d right %0d/%0d addr %0d/%0d odd %0d top %0d/%0d bottom %0d/%0d ref %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                         lv, cx, cy, vx, vy, height, word, w, rotate, o >> 2, two_words, two, left_count, lc,
                         right_first, rf, address, addr, odd_line, top_rows, top, bottom_rows, bottom,
                         ref_word, rw, ref_rotate, ro >> 2, ref_two, rt, ref_address, raddr);
            errors++;
        end
    endtask

    initial begin
        // every column and predictor in x, both levels
        for (int lv = 0; lv < 2; lv++)
            for (int cx = 0; cx < (lv ? 16 : 32); cx++)
                for (int vx = (lv ? -34 : -70); vx <= (lv ? 34 : 70); vx += 2)
                    check(lv, cx, 3, vx, 0, 256);
        // every block row of tall and short stripes with every vertical predictor, both levels
        for (int lv = 0; lv < 2; lv++)
            for (int hh = 1; hh < 256; hh += 37)
                for (int cy = 0; cy < (lv ? 2 * hh : 4 * hh); cy++)
                    for (int vy = -10; vy <= 10; vy += 2)
                        check(lv, 5, cy, 6, vy, lv ? 16 * hh : 32 * hh);
        // half block row -1, which reads line 0 alone
        for (int cx = 0; cx < 16; cx++)
            for (int vx = -34; vx <= 34; vx += 2)
                check(1, cx, -1, vx, 0, 16);
        $display("geometry: %0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 10000)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
