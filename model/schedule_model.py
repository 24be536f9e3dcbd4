#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import gen_cases
import lfe_model as model

LINE = 128
ROUND = 8
SLOT = 32
FULL_RING = 48
LEVEL_RING = 25
QUARTER_ROUNDS = 11
GUIDE_LINES = 12
WARP_REACH = 12
FILTER_REACH = 2
STORE_ROWS = 4
# the filter sees a raised vector count a round late, and a confidence pass over a row takes 40 cycles
CONFIDENCE_WAIT = 8
CONFIDENCE_CYCLES = 40

# vertical reach of a block's candidates beyond its own rows, in lines of its level
REACH = {"quarter": 2, "half": 5, "full": 11}

MACROS = ["full_mono_even", "full_mono_odd", "full_color_even", "full_color_odd",
          "half_mono", "half_color", "quarter_mono", "quarter_color", "guide_even", "guide_odd"]
REQUESTERS = ["ingress", "pyramid", "window", "reference", "warp", "filter"]
WORD_BITS = {"full": 256, "half": 128, "quarter": 64}
LEVEL_WIDTH = {"full": 256, "half": 128, "quarter": 64}
IMAGES = ("mono", "color")


def words_of(x_first, width, level):
    """Words touched by pixels x_first .. x_first + width - 1 after column clamping."""
    last_column = LEVEL_WIDTH[level] - 1
    low = min(max(x_first, 0), last_column)
    high = min(max(x_first + width - 1, 0), last_column)
    bits = WORD_BITS[level]
    return range((10 * low) // bits, (10 * high + 9) // bits + 1)


def word_done_beat(word, bits, pixels_per_beat):
    """Beat of a line at which the last pixel of a word has arrived."""
    last_pixel = (bits * word + bits - 1) // 10
    return int(last_pixel / pixels_per_beat)


# vector fields

class Field:
    def __init__(self, height, vectors, qx, qy):
        self.height = height
        self.vectors = vectors
        self.qx = qx
        self.qy = qy


def field_typical(height):
    """Vectors that the model finds on a textured pair with a smooth disparity field."""
    source = gen_cases.Source(71)
    span = (-64, height + 64)
    scene = gen_cases.Scene(source, [(32.0, 200.0), (8.0, 100.0), (3.0, 45.0), (1.5, 20.0)],
                            [gen_cases.rectangle(20, 10, 70, 50, 150.0)], y_span=span)
    field_x = gen_cases.Lattice(source, 128.0, y_span=span)
    field_y = gen_cases.Lattice(source, 160.0, y_span=span)
    disparity = lambda x, y: (9.0 + 7.0 * field_x(x, y) + 0.02 * x, 2.0 * field_y(x, y))
    mono, color = gen_cases.make_pair(source, scene, height, disparity, 0.96, 5.0, 3.0, 4.0)
    settings = model.Settings(height // 32, 0x10, 0x1004, 0x1900)
    trace = []
    _, vectors = model.fuse_stripe(mono, color, settings, trace=trace)
    levels = {(level, name): (vx, vy) for level, name, vx, vy in trace if level != "guide"}
    return Field(height, levels, vectors["qx_cm"], vectors["qy_cm"])


def field_worst(height):
    """Vectors at the ends of the range, alternating between neighbours, chosen to straddle words."""
    levels = {}
    rows_q, cols_q = height // 32, 8
    for direction in ("cm", "mc"):
        # index 0 is block row -1, whose vectors have no vertical component
        flip = 1 if direction == "cm" else -1
        sign_q = np.fromfunction(lambda r, c: np.where((r + c) % 2 == 1, 1, -1), (rows_q + 1, cols_q), dtype=int)
        sign_q = flip * sign_q
        qvx = np.zeros((rows_q + 1, cols_q), dtype=np.int64)
        for r in range(rows_q + 1):
            for c in range(cols_q):
                qvx[r, c] = choose_straddling(sign_q[r, c] * np.array([16, 15, 14]), 2 * c, "half")
        qvy = 2 * sign_q
        qvy[0, :] = 0
        levels[("quarter", direction)] = (qvx[1:], qvy[1:])
        levels[("quarter row -1", direction)] = (qvx[:1], qvy[:1])

        parent_x, parent_y = qvx, qvy
        for level in ("half", "full"):
            rows_b, cols_b = height // (16 if level == "half" else 8), (16 if level == "half" else 32)
            first_row = -1 if level == "half" else 0
            pred_x = model.predictor_from(parent_x, rows_b, cols_b, first_row)
            pred_y = model.predictor_from(parent_y, rows_b, cols_b, first_row)
            vx = np.zeros_like(pred_x)
            vy = np.zeros_like(pred_y)
            for index in range(rows_b - first_row):
                r = index + first_row
                for c in range(cols_b):
                    sign = 1 if (r + c) % 2 == 0 else -1
                    sign = sign if pred_x[index, c] == 0 else int(np.sign(pred_x[index, c]))
                    options = pred_x[index, c] + sign * np.array([2, 1, 0])
                    if level == "half":
                        vx[index, c] = choose_straddling(options, 2 * c, "full")
                    else:
                        vx[index, c] = options[0]
                    step = (1 if (r + c) % 2 == 0 else -1) * (1 if pred_y[index, c] >= 0 else -1)
                    vy[index, c] = pred_y[index, c] + step
            if first_row:
                vy[0, :] = 0
                levels[(level + " row -1", direction)] = (vx[:1], vy[:1])
            levels[(level, direction)] = (vx[-first_row:], vy[-first_row:])
            parent_x, parent_y = vx, vy
    full_x, full_y = levels[("full", "cm")]
    alternate = np.fromfunction(lambda r, c: np.where((r + c) % 2 == 0, 2, -2), full_x.shape, dtype=int)
    qx = np.clip(4 * full_x + alternate, -282, 282)
    qy = np.clip(4 * full_y + alternate, -46, 46)
    return Field(height, levels, qx, qy)


def choose_straddling(options, child_column, child_level):
    """The option whose child window (predictor 2v) touches the most words, first option on ties."""
    best, best_words = options[0], -1
    for v in options:
        count = sum(len(words_of(8 * (child_column + k) + 2 * int(v) - 2, 12, child_level)) for k in (0, 1))
        if count > best_words:
            best, best_words = int(v), count
    return best


# schedule

# kind sets the priority: 0 inner full, 1 inner half, 2 quarter, 3 outer
class Job:
    __slots__ = ("level", "row", "col", "direction", "parent_done", "rounds_left", "kind")

    def __init__(self, level, row, col, direction, parent_done, kind):
        self.level, self.row, self.col, self.direction = level, row, col, direction
        self.parent_done = parent_done
        self.rounds_left = QUARTER_ROUNDS if level == "quarter" else 1
        self.kind = kind


def last_line_needed(level, row, height):
    """Highest full-level line that a block row's search may read."""
    if level == "quarter":
        return min(4 * min(8 * row + 7 + REACH["quarter"], height // 4 - 1) + 3, height - 1)
    reach = REACH[level] if row > 0 else 1
    if level == "half":
        return min(2 * min(8 * row + 7 + reach, height // 2 - 1) + 1, height - 1)
    return min(8 * row + 7 + reach, height - 1)


class Schedule:
    def __init__(self, height, full_ring=FULL_RING, level_ring=LEVEL_RING, partials="readback", half_spacing=24,
                 rules="children"):
        self.height = height
        self.half_spacing = half_spacing
        # who waits for the lines of an inner child: the child itself ("children"), or, as in the RTL, the last
        # round of a quarter block for its inner half children and an inner half round for its inner full
        # children, while the next quarter block may go ahead ("parents")
        self.rules = rules
        self.full_ring = full_ring
        self.level_ring = level_ring
        # full line at which a level slot is first written: the even row's partial sums go into
        # the slot ("ring"), or the even row is read back when the odd row arrives ("readback")
        self.partials = partials
        self.half_offset, self.quarter_offset = (0, 1) if partials == "ring" else (1, 3)
        self.rows = {"quarter": height // 32, "half": height // 16, "full": height // 8}
        self.cols = {"quarter": 8, "half": 16, "full": 32}

    def run(self):
        height = self.height
        line_start = {image: [] for image in IMAGES}
        line_end = {image: [] for image in IMAGES}
        left = {level: [2 * self.cols[level]] * self.rows[level] for level in self.rows}
        row_done = {level: [None] * self.rows[level] for level in self.rows}
        confidence_begun = []
        confidence_done = []
        vector_count = 0
        count_rise = []
        waiting = []
        # block row -1 of the quarter level comes first; half row 0 and full row 0 are its descendants
        quarter_queue = [Job("quarter", q, c, d, -10 ** 9, 2)
                         for q in range(-1, self.rows["quarter"]) for c in range(8) for d in ("cm", "mc")]
        rounds = []
        completions = []
        gaps = []
        warp_start, filter_start = [], []
        occupancy = {ring: 0 for ring in ("full_mono", "full_color", "half_mono", "half_color",
                                             "quarter_mono", "quarter_color", "full_search")}
        stall_cycles = {}
        engine_free = 0
        last_half = -10 ** 9
        idle_rounds = 0
        t = 0

        def lines_done(image):
            ends = line_end[image]
            count = len(ends)
            while count > 0 and ends[count - 1] > t:
                count -= 1
            return count

        def lowest_open(level):
            for r, count in enumerate(left[level]):
                if count:
                    return r
            return None

        while True:
            # completions
            still = []
            for when, job in completions:
                if when > t:
                    still.append((when, job))
                    continue
                if job.row >= 0:
                    left[job.level][job.row] -= 1
                    if left[job.level][job.row] == 0:
                        row_done[job.level][job.row] = when
                child = {"quarter": "half", "half": "full"}.get(job.level)
                if child:
                    for r in (2 * job.row + 1, 2 * job.row + 2):
                        if (r >= 0 or child == "half") and r < self.rows[child]:
                            for c in (2 * job.col, 2 * job.col + 1):
                                kind = (0 if child == "full" else 1) if r == 2 * job.row + 1 else 3
                                waiting.append(Job(child, r, c, job.direction, when, kind))
            completions = still

            # confidence stage of the vector store, one row at a time
            last_row = self.rows["full"] - 1
            b = len(confidence_done)
            if b <= last_row:
                needed = [row_done["full"][r] for r in range(b + 2) if r <= last_row]
                if all(when is not None for when in needed):
                    start = max(needed + ([confidence_done[-1]] if confidence_done else []))
                    confidence_begun.append(start)
                    confidence_done.append(start + CONFIDENCE_CYCLES)
            # published count: the vectors of every row below it, the confidences of all rows below it but one
            while vector_count <= last_row:
                r = vector_count
                if row_done["full"][r] is None or row_done["full"][r] > t:
                    break
                if r > 0 and (len(confidence_begun) < r or confidence_begun[r - 1] > t):
                    break
                if r == last_row and (len(confidence_begun) <= r or confidence_begun[r] > t):
                    break
                vector_count += 1
                count_rise.append(t)

            done = {image: lines_done(image) for image in IMAGES}

            # holds, lowest line of each level that a consumer may still read
            hold = {}
            for level in ("quarter", "half", "full"):
                r = lowest_open(level)
                limit = {"quarter": height // 4, "half": height // 2, "full": height}[level]
                hold[level] = limit if r is None else max(0, 8 * r - REACH[level])
            warp_row = len(warp_start) if not warp_start or warp_start[-1] + LINE <= t else len(warp_start) - 1
            filter_row = len(filter_start) if not filter_start or filter_start[-1] + LINE <= t else len(filter_start) - 1
            warp_hold = max(0, warp_row - WARP_REACH) if warp_row < height else height
            filter_hold = max(0, filter_row - FILTER_REACH) if filter_row < height else height
            reader_row = min(filter_row, height - 1) >> 3
            confidence_rows = sum(1 for when in confidence_done if when <= t)
            store_limit = STORE_ROWS + min(reader_row, max(confidence_rows - 1, 0))
            ring_hold = {"mono": min(hold["full"], warp_hold), "color": min(hold["full"], filter_hold)}

            # input, one line per 128 cycles while the rings have room
            for image in IMAGES:
                r = len(line_start[image])
                if r >= height or (r and line_end[image][r - 1] > t):
                    continue
                blocked = []
                if r >= ring_hold[image] + self.full_ring:
                    blocked.append("full" if hold["full"] <= ring_hold[image] else "output")
                half_slot, half_first = divmod(r - self.half_offset, 2)
                if half_first == 0 and half_slot >= hold["half"] + self.level_ring:
                    blocked.append("half")
                quarter_slot, quarter_first = divmod(r - self.quarter_offset, 4)
                if quarter_first == 0 and quarter_slot >= hold["quarter"] + self.level_ring:
                    blocked.append("quarter")
                if not blocked:
                    line_start[image].append(t)
                    line_end[image].append(t + LINE)
                else:
                    for ring in blocked:
                        stall_cycles[image + " " + ring] = stall_cycles.get(image + " " + ring, 0) + ROUND

            for image in IMAGES:
                started = len(line_start[image])
                occupancy["full_" + image] = max(occupancy["full_" + image], started - ring_hold[image])
                occupancy["full_search"] = max(occupancy["full_search"], started - hold["full"])
                half_used = (started + 1 - self.half_offset) // 2
                quarter_used = (started + 3 - self.quarter_offset) // 4
                occupancy["half_" + image] = max(occupancy["half_" + image], half_used - hold["half"])
                occupancy["quarter_" + image] = max(occupancy["quarter_" + image], quarter_used - hold["quarter"])

            # search engines, one round of 8 cycles at a time
            if engine_free <= t:
                lines_ready = min(done.values())
                ready = []
                for job in waiting:
                    if job.parent_done + ROUND > t or last_line_needed(job.level, job.row, height) >= lines_ready:
                        continue
                    if self.rules == "parents" and job.level == "half" and job.kind == 1 and job.row >= 0 \
                            and last_line_needed("full", 2 * job.row + 1, height) >= lines_ready:
                        continue
                    if job.level == "full" and job.row >= store_limit:
                        continue
                    if job.kind < 2:
                        key = (job.kind, job.parent_done, job.row, job.col, job.direction)
                    else:
                        position = 8 * job.row if job.level == "full" else 16 * job.row
                        key = (job.kind, position, job.col, job.direction, 0)
                    ready.append((key, id(job), job))
                quarter_pick = None
                if quarter_queue:
                    head_block = (quarter_queue[0].row, quarter_queue[0].col)
                    next_block = None
                    for index, job in enumerate(quarter_queue):
                        block = (job.row, job.col)
                        if block != head_block:
                            if self.rules != "parents" or (next_block is not None and block != next_block):
                                break
                            next_block = block
                        if last_line_needed("quarter", job.row, height) >= lines_ready:
                            break
                        if self.rules == "parents" and job.rounds_left == 1 \
                                and last_line_needed("half", 2 * job.row + 1, height) >= lines_ready:
                            continue
                        quarter_pick = index
                        break
                if quarter_pick is not None:
                    ready.append(((2,), 0, quarter_queue[quarter_pick]))
                ready.sort(key=lambda item: item[:2])
                choice = None
                for key, _, job in ready:
                    # keep outer half rounds apart, because each fetches about 20 words from one macro
                    if job.level == "half" and job.kind == 3 and t - last_half < self.half_spacing \
                            and len(ready) > 1:
                        continue
                    choice = job
                    break
                if choice is None and ready:
                    choice = ready[0][2]
                if choice is not None and choice.level == "half":
                    last_half = t
                if choice is None:
                    if t > 0 and (waiting or quarter_queue):
                        idle_rounds += 1
                else:
                    rounds.append((t, choice.level, choice.row, choice.col, choice.direction,
                                   QUARTER_ROUNDS - choice.rounds_left if choice.level == "quarter" else 0))
                    choice.rounds_left -= 1
                    if choice.level == "quarter":
                        # interleave the two directions of a quarter block round by round
                        quarter_queue.pop(quarter_pick)
                        if choice.rounds_left:
                            partner = [index for index, job in enumerate(quarter_queue)
                                       if (job.row, job.col) == (choice.row, choice.col)]
                            quarter_queue.insert(partner[0] + 1 if partner else quarter_pick, choice)
                    else:
                        waiting.remove(choice)
                    if choice.kind < 2:
                        gaps.append((t - choice.parent_done, choice.level, choice.row, choice.col, choice.direction))
                    if choice.rounds_left == 0:
                        completions.append((t + ROUND, choice))
                    engine_free = t + ROUND

            # filter and warp, one line per 128 cycles each
            y = len(filter_start)
            if y < height and (not filter_start or filter_start[-1] + LINE <= t):
                need = min(y + 2, height - 1)
                guide_ready = len(warp_start) > need and warp_start[need] + LINE <= t
                seen = sum(1 for when in count_rise if when + CONFIDENCE_WAIT <= t)
                conf_ready = seen > (y >> 3) + 1 or seen == self.rows["full"]
                if guide_ready and conf_ready and done["color"] > need:
                    filter_start.append(t)
            g = len(warp_start)
            if g < height and (not warp_start or warp_start[-1] + LINE <= t):
                guide_free = g < GUIDE_LINES or len(filter_start) >= g - GUIDE_LINES + 4
                if vector_count > g >> 3 and done["mono"] > min(g + WARP_REACH, height - 1) and guide_free:
                    warp_start.append(t)
            if len(filter_start) == height and filter_start[-1] + LINE <= t:
                break
            t += ROUND

        self.line_start = line_start
        self.line_end = line_end
        self.rounds = rounds
        self.warp_start = warp_start
        self.filter_start = filter_start
        self.occupancy = occupancy
        self.gaps = gaps
        self.idle_rounds = idle_rounds
        self.stall_cycles = stall_cycles
        self.end = t
        return self

    def block_cycles(self, first_fraction=0.25, last_fraction=0.75):
        ends = self.line_end["mono"]
        a = int(self.height * first_fraction)
        b = int(self.height * last_fraction)
        return (ends[b] - ends[a]) / ((b - a) / 8.0 * 32)


# macro accesses

class Accesses:
    def __init__(self, cycles):
        self.cycles = cycles
        self.demand = {(m, r): np.zeros(cycles, dtype=np.int32) for m in MACROS for r in REQUESTERS}

    def add(self, macro, requester, cycle, count=1):
        if 0 <= cycle < self.cycles:
            self.demand[(macro, requester)][cycle] += count

    def spread(self, macro, requester, start, count):
        for k in range(count):
            self.add(macro, requester, start + k)


def full_macro(image, line):
    return "full_%s_%s" % (image, "odd" if line & 1 else "even")


def search_words(schedule, field, level, row, col, direction, round_index):
    """(macro, line, word) triples that one round fetches, window and reference apart."""
    height = schedule.height
    cand_image, ref_image = ("mono", "color") if direction == "cm" else ("color", "mono")
    level_height = {"quarter": height // 4, "half": height // 2, "full": height}[level]
    if level == "quarter":
        px = py = 0
        rows = range(8 * row - 2, 8 * row + 10)
    else:
        parent_level = "quarter" if level == "half" else "half"
        parent_row = (row - 1) >> 1
        if parent_row < 0:
            vx, vy = field.vectors[(parent_level + " row -1", direction)]
            parent_row = 0
        else:
            vx, vy = field.vectors[(parent_level, direction)]
        px, py = 2 * int(vx[parent_row, col >> 1]), 2 * int(vy[parent_row, col >> 1])
        rows = range(8 * row + py - 1, 8 * row + py + 9)

    window, reference = set(), set()
    for line in rows:
        line = min(max(line, 0), level_height - 1)
        macro = full_macro(cand_image, line) if level == "full" else "%s_%s" % (level, cand_image)
        if level == "quarter":
            # the quarter window keeps its words over the 11 rounds, so a round fetches only new words
            now = set(words_of(8 * col - 16 + 3 * round_index, 10, level))
            before = set()
            for k in range(round_index):
                before |= set(words_of(8 * col - 16 + 3 * k, 10, level))
            span = now - before
        else:
            span = words_of(8 * col + px - 2, 12, level)
        for w in span:
            window.add((macro, line, w))
    if level != "quarter" or round_index == 0:
        for line in range(8 * row, 8 * row + 8):
            macro = full_macro(ref_image, line) if level == "full" else "%s_%s" % (level, ref_image)
            for w in words_of(8 * col, 8, level):
                reference.add((macro, line, w))
    return window, reference


def count_accesses(schedule, field):
    height = schedule.height
    accesses = Accesses(schedule.end + 4 * LINE)

    # ingress writes and pyramid read-modify-write
    for image in IMAGES:
        for line, start in enumerate(schedule.line_start[image]):
            for w in range(10):
                accesses.add(full_macro(image, line), "ingress", start + word_done_beat(w, 256, 2))
            half_macro = "half_" + image
            quarter_macro = "quarter_" + image
            readback = schedule.partials == "readback"
            for w in range(10):
                first_beat = max(0, (128 * w) // 10 - 1)
                if line % 2 == 1:
                    if readback:
                        accesses.add(full_macro(image, line - 1), "pyramid", start + max(0, (256 * w) // 20 - 1))
                    else:
                        accesses.add(half_macro, "pyramid", start + first_beat)
                if line % 2 == 1 or not readback:
                    accesses.add(half_macro, "pyramid", start + word_done_beat(w, 128, 1))
                quarter_done = start + 2 * ((64 * w + 63) // 10) + 1
                quarter_first = start + max(0, 2 * ((64 * w) // 10) - 1)
                if line % 4 == 3:
                    if readback:
                        accesses.add(half_macro, "pyramid", quarter_first)
                    else:
                        accesses.add(quarter_macro, "pyramid", quarter_first)
                if line % 4 == 3 or (line % 4 == 1 and not readback):
                    accesses.add(quarter_macro, "pyramid", quarter_done)

    # search window and reference reads, issued one per cycle per macro from the round start
    round_words = []
    for start, level, row, col, direction, index in schedule.rounds:
        window, reference = search_words(schedule, field, level, row, col, direction, index)
        per_macro = {}
        for requester, words in (("window", window), ("reference", reference)):
            for macro, _, _ in sorted(words):
                offset = per_macro.get(macro, 0)
                accesses.add(macro, requester, start + offset)
                per_macro[macro] = offset + 1
        round_words.append(max(per_macro.values()) if per_macro else 0)

    # warp reads with the last two words of each source macro kept
    qx, qy = field.qx, field.qy
    for g, start in enumerate(schedule.warp_start):
        cache = {"even": [], "odd": []}
        for beat in range(128):
            needed = []
            for x in (2 * beat, 2 * beat + 1):
                sx = 4 * x + int(qx[g >> 3, x >> 3])
                sy = 4 * g + int(qy[g >> 3, x >> 3])
                ix, iy = sx >> 2, sy >> 2
                for line in (iy, iy + 1):
                    line = min(max(line, 0), height - 1)
                    for column in (ix, ix + 1):
                        column = min(max(column, 0), 255)
                        for w in {(10 * column) // 256, (10 * column + 9) // 256}:
                            if (line, w) not in needed:
                                needed.append((line, w))
            for line, w in needed:
                parity = "odd" if line & 1 else "even"
                kept = cache[parity]
                if (line, w) in kept:
                    kept.remove((line, w))
                else:
                    accesses.add(full_macro("mono", line), "warp", start + beat)
                kept.append((line, w))
                if len(kept) > 2:
                    kept.pop(0)

        # the guide line written by the warp
        for w in range(20):
            accesses.add("guide_even" if g % 2 == 0 else "guide_odd", "warp", start + word_done_beat(w, 128, 2))

    # filter reads of the color rows and the guide rows, each word once per output line
    for y, start in enumerate(schedule.filter_start):
        lines = sorted({min(max(y + k, 0), height - 1) for k in range(-2, 3)})
        for line in lines:
            for bits, macro in ((256, full_macro("color", line)), (128, "guide_odd" if line & 1 else "guide_even")):
                seen = set()
                for beat in range(128):
                    column = min(2 * beat + 3, 255)
                    w = (10 * column + 9) // bits
                    for word in range(0, w + 1):
                        if word not in seen:
                            seen.add(word)
                            accesses.add(macro, "filter", start + beat)
    accesses.round_words = round_words
    return accesses


def first_child_delays(schedule):
    """Share of first inner children by their delay after the parent's last round, and the cause."""
    starts = {(level, row, col, d): t for t, level, row, col, d, _ in schedule.rounds if level != "quarter"}
    first = {}
    for gap, level, row, col, direction in schedule.gaps:
        if schedule.rows[level] // 4 <= row < 3 * schedule.rows[level] // 4:
            parent = (level, row, col >> 1, direction)
            if gap < first.get(parent, (10 ** 9,))[0]:
                first[parent] = (gap, level, row, col, direction)
    counts = {}
    for gap, level, row, col, direction in first.values():
        parent_done = starts[(level, row, col, direction)] - gap
        line = last_line_needed(level, row, schedule.height)
        arrived = max(schedule.line_end[image][line] for image in IMAGES)
        if gap <= 2 * ROUND:
            bucket = "%d cycles" % gap
        elif arrived > parent_done + ROUND:
            bucket = "later, waiting for lines"
        else:
            bucket = "later, waiting for the engines"
        counts[bucket] = counts.get(bucket, 0) + 1
    total = float(len(first))
    return {bucket: 100.0 * count / total for bucket, count in counts.items()}, max(g[0] for g in first.values())


def top_row_line(schedule):
    """Where the rounds of block row -1 fall against the input and the first rounds of rows 0."""
    ends = schedule.line_end["mono"]
    lines_at = lambda t: sum(1 for end in ends if end <= t)
    top = [(t, level) for t, level, row, _, _, _ in schedule.rounds if row == -1]
    first = lambda want: min(t for t, level, row, _, _, _ in schedule.rounds if (level, row) == want)
    quarter, full = first(("quarter", 0)), first(("full", 0))
    return ("block row -1: %d quarter and %d half rounds from cycle %d to %d (input lines %d to %d complete), "
            "first round of quarter row 0 at cycle %d (%d lines), of full row 0 at cycle %d (%d lines)" % (
                sum(1 for _, level in top if level == "quarter"), sum(1 for _, level in top if level == "half"),
                top[0][0], top[-1][0] + ROUND, lines_at(top[0][0]), lines_at(top[-1][0] + ROUND),
                quarter, lines_at(quarter), full, lines_at(full)))


def steady_window(schedule, first_fraction=0.25, last_fraction=0.75):
    ends = schedule.line_end["mono"]
    first = ends[int(schedule.height * first_fraction)] // SLOT
    last = ends[int(schedule.height * last_fraction)] // SLOT
    return first, last


def slot_table(schedule, accesses):
    first, last = steady_window(schedule)
    rows = []
    for macro in MACROS:
        mean = {}
        total = np.zeros(last - first, dtype=np.int64)
        for requester in REQUESTERS:
            d = accesses.demand[(macro, requester)][first * SLOT:last * SLOT].reshape(-1, SLOT).sum(axis=1)
            mean[requester] = float(d.mean())
            total = total + d
        rows.append({"macro": macro, "mean": mean, "total": float(total.mean()), "worst": int(total.max()),
                     "over": 100.0 * float(np.mean(total > SLOT)), "backlog": backlog(accesses, macro, first, last)})
    return rows


def backlog(accesses, macro, first, last):
    """Most requests waiting at a macro that serves one per cycle, within the window."""
    total = np.zeros(accesses.cycles, dtype=np.int64)
    for requester in REQUESTERS:
        total = total + accesses.demand[(macro, requester)]
    waiting = 0
    worst = 0
    for cycle in range(last * SLOT):
        waiting = max(0, waiting + int(total[cycle]) - 1)
        if cycle >= first * SLOT:
            worst = max(worst, waiting)
    return worst


def round_table(schedule, accesses):
    words = np.array(accesses.round_words)
    levels = np.array([r[1] for r in schedule.rounds])
    rows = []
    for level in ("quarter", "half", "full"):
        pick = words[levels == level]
        rows.append((level, float(pick.mean()), int(pick.max()), 100.0 * float(np.mean(pick > ROUND))))
    return rows


# report

def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def schedule_lines(schedules):
    header = ["pyramid partials", "full mono", "full color", "full, search alone", "half", "quarter",
              "cycles per block", "input held back"]
    rows = []
    for name, needed, limited in schedules:
        o = needed.occupancy
        held = max(sum(v for k, v in limited.stall_cycles.items() if k.startswith(image)) for image in IMAGES)
        rows.append([name, o["full_mono"], o["full_color"], o["full_search"], max(o["half_mono"], o["half_color"]),
                     max(o["quarter_mono"], o["quarter_color"]), "%.2f" % limited.block_cycles(),
                     "%d cycles" % held])
    return rst_table(header, rows)


def access_lines(rows):
    header = ["macro", "ingress", "pyramid", "window", "reference", "warp", "filter", "mean", "worst",
              "over 32", "waiting"]
    body = []
    for row in rows:
        m = row["mean"]
        body.append(["``%s``" % row["macro"], "%.1f" % m["ingress"], "%.1f" % m["pyramid"], "%.1f" % m["window"],
                     "%.1f" % m["reference"], "%.1f" % m["warp"], "%.1f" % m["filter"], "%.1f" % row["total"],
                     row["worst"], "%.0f%%" % row["over"], row["backlog"]])
    return rst_table(header, body)


def main():
    parser = argparse.ArgumentParser(description="schedule, ring occupancy and macro access model")
    parser.add_argument("--height", type=int, default=1024, help="stripe height for the steady state")
    parser.add_argument("--partials", default="readback", choices=("ring", "readback"),
                        help="pyramid organization used for the access tables")
    parser.add_argument("--rst", help="also write the tables to this file")
    parser.add_argument("--spec", help="fail unless this document holds the schedule and access tables")
    args = parser.parse_args()

    schedules = [(p, Schedule(args.height, 10 ** 6, 10 ** 6, partials=p).run(),
                  Schedule(args.height, partials=p).run()) for p in ("ring", "readback")]
    # the RTL's rules: partial sums in the ring, and parents that wait for the lines of their inner children
    schedules.append(("ring, parents wait", Schedule(args.height, 10 ** 6, 10 ** 6, partials="ring", rules="parents").run(),
                      Schedule(args.height, partials="ring", rules="parents").run()))
    main_schedule = [limited for p, _, limited in schedules if p == args.partials][0]
    out = ["Schedule, H = %d: lines each ring must hold, and the rate with %d and %d lines" % (
        args.height, FULL_RING, LEVEL_RING), ""]
    out += schedule_lines(schedules)
    shares, longest = first_child_delays(main_schedule)
    out.append("")
    out.append("pyramid partials %s: %d rounds, %d idle, input held back by ring: %s" % (
        args.partials, len(main_schedule.rounds), main_schedule.idle_rounds,
        ", ".join("%s %d" % item for item in sorted(main_schedule.stall_cycles.items())) or "none"))
    out.append("first inner child after its parent's last round (steady state): " + ", ".join(
        "%s %.0f%%" % (bucket, shares[bucket]) for bucket in sorted(shares, key=lambda b: (len(b), b)))
        + ", longest %d cycles" % longest)
    out.append(top_row_line(main_schedule))

    for name, build in (("typical", field_typical), ("worst-case", field_worst)):
        field = build(args.height)
        accesses = count_accesses(main_schedule, field)
        out += ["", "Word accesses per 32-cycle slot, %s vector field, pyramid partials %s" % (name, args.partials), ""]
        out += access_lines(slot_table(main_schedule, accesses))
        out.append("")
        out += rst_table(["level", "words per round, mean", "most", "rounds over 8"],
                         [(level, "%.1f" % mean, most, "%.0f%%" % over)
                          for level, mean, most, over in round_table(main_schedule, accesses)])
    text = "\n".join(out)
    print(text)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text + "\n")
    if args.spec:
        with open(args.spec) as handle:
            document = handle.read()
        rows = [line for line in out if line.startswith("``") or line.startswith(("ring ", "readback "))]
        stale = [line for line in rows if line not in document]
        if stale:
            print("%s differs from the model in %d table rows, first: %s" % (args.spec, len(stale), stale[0]))
            return 1
        print("%s holds the model's %d table rows" % (args.spec, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
