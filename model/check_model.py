#!/usr/bin/env python3
import math
import os
import sys
import tempfile

import numpy as np

import gen_cases
import lfe_model as model


def tables_match(log_base, log_slope, antilog_base, antilog_slope):
    errors = []
    for i in range(8):
        expected = (
            round(4096 * math.log2(1 + i / 8)),
            round(8192 * (math.log2(1 + (i + 1) / 8) - math.log2(1 + i / 8))),
            round(4096 * (2 ** (i / 8) - 1)),
            round(8192 * (2 ** ((i + 1) / 8) - 2 ** (i / 8))),
        )
        got = (log_base[i], log_slope[i], antilog_base[i], antilog_slope[i])
        if got != expected:
            errors.append("segment %d: %s, formula gives %s" % (i, got, expected))
    return errors


def check_tables():
    return tables_match(model.LOG_BASE, model.LOG_SLOPE, model.ANTILOG_BASE, model.ANTILOG_SLOPE)


def check_tables_reject_bad():
    bad_base = list(model.LOG_BASE)
    bad_base[3] += 1
    if not tables_match(bad_base, model.LOG_SLOPE, model.ANTILOG_BASE, model.ANTILOG_SLOPE):
        return ["a log table with one entry off by one was accepted"]
    return []


# values worked out by hand from the segment formulas
HAND_LOG2 = [(1, 0), (2, 4096), (3, 6492), (5, 9511), (4096, 49152), (6000, 51403), (100000, 68030)]
HAND_ANTILOG = [((0, 0), 1), ((4096, 0), 2), ((-4096, 0), 1), ((-4097, 0), 0), ((2048, 8), 362),
                ((4096, 8), 512), ((3 * 4096, 0), 8)]


def check_hand_values():
    errors = []
    for x, expected in HAND_LOG2:
        got = int(model.log2_fixed(x))
        if got != expected:
            errors.append("log2(%d) = %d, expected %d" % (x, got, expected))
    for (value, q), expected in HAND_ANTILOG:
        got = int(model.antilog_fixed(value, q))
        if got != expected:
            errors.append("antilog(%d, %d) = %d, expected %d" % (value, q, got, expected))

    # parabola: costs 100, 40, 60 put the vertex a quarter pixel to the right
    fraction, curvature = model.parabola(np.array([100]), np.array([40]), np.array([60]), np.array([False]))
    if (int(fraction[0]), int(curvature[0])) != (1, 80):
        errors.append("parabola(100, 40, 60) = %s, expected (1, 80)" % ((int(fraction[0]), int(curvature[0])),))
    fraction, curvature = model.parabola(np.array([100]), np.array([40]), np.array([60]), np.array([True]))
    if (int(fraction[0]), int(curvature[0])) != (0, 0):
        errors.append("parabola at the range edge must give (0, 0)")

    # filter gain for cov = 1000 and var = 500 is 2.0, or 512 in 1/256 units
    gain = int(model.antilog_fixed(model.log2_fixed(1000) - model.log2_fixed(500), 8))
    if gain != 512:
        errors.append("gain(1000, 500) = %d, expected 512" % gain)
    return errors


def check_converters_accuracy():
    errors = []
    x = np.arange(1, 1 << 16)
    error = model.log2_fixed(x) / 4096.0 - np.log2(x)
    if np.max(np.abs(error)) > 0.01:
        errors.append("log2 error %.4f exceeds 0.01" % np.max(np.abs(error)))
    value = np.arange(0, 8 * 4096)
    exact = 2.0 ** (value / 4096.0) * 256
    got = model.antilog_fixed(value, 8)
    if np.max(np.abs(got - exact) / exact) > 0.01:
        errors.append("antilog relative error exceeds 1%")
    return errors


# slow scalar versions of the search, warp and filter, read straight from the specification

def scalar_read(image, x, y):
    height, width = image.shape
    return int(image[min(max(y, 0), height - 1), min(max(x, 0), width - 1)])


def scalar_best(ref, cand, bx, by, px, py, range_x, range_y, bias):
    best = None
    for dx in range_x:
        for dy in range_y:
            sad = 0
            for j in range(8):
                for i in range(8):
                    sad += abs(scalar_read(ref, 8 * bx + i, 8 * by + j)
                               - scalar_read(cand, 8 * bx + px + dx + i, 8 * by + py + dy + j))
            cost = sad + (bias if (dx, dy) != (0, 0) else 0)
            if best is None or cost < best[0]:
                best = (cost, dx, dy)
    return best


def check_against_scalar():
    errors = []
    rng = np.random.default_rng(5)
    height = 32
    mono = rng.integers(0, 1024, (height, model.WIDTH))
    color = np.clip(np.roll(mono, (1, -3), axis=(0, 1)) + rng.integers(-20, 21, mono.shape), 0, 1023)
    color[:8, :40] = 500
    settings = model.Settings(1, 9, 0x0602, 3000)
    trace = []
    fused, vectors = model.fuse_stripe(mono, color, settings, trace=trace)
    levels = {(level, name): (vx, vy) for level, name, vx, vy in trace if level != "guide"}

    half_color = model.downscale(color)
    half_mono = model.downscale(mono)
    quarter_color = model.downscale(half_color)
    quarter_mono = model.downscale(half_mono)
    top = (int(color[2, 4]) + int(color[2, 5]) + 1) >> 1
    bottom = (int(color[3, 4]) + int(color[3, 5]) + 1) >> 1
    pixel = (top + bottom + 1) >> 1
    if int(half_color[1, 2]) != pixel:
        errors.append("half-level pixel (2, 1) differs")

    qvx, qvy = levels[("quarter", "cm")]
    for bx, by in ((0, 0), (3, 0), (7, 0)):
        cost, dx, dy = scalar_best(quarter_color, quarter_mono, bx, by, 0, 0, range(-16, 17), range(-2, 3), 9)
        if (dx, dy) != (int(qvx[by, bx]), int(qvy[by, bx])):
            errors.append("quarter cm block (%d, %d): scalar (%d, %d), model (%d, %d)" % (
                bx, by, dx, dy, qvx[by, bx], qvy[by, bx]))

    # block row -1 passes on its horizontal component alone
    tvx, tvy = levels[("quarter row -1", "cm")]
    for bx in (0, 4, 7):
        cost, dx, dy = scalar_best(quarter_color, quarter_mono, bx, -1, 0, 0, range(-16, 17), range(-2, 3), 9)
        if (dx, 0) != (int(tvx[0, bx]), int(tvy[0, bx])):
            errors.append("quarter cm block (%d, -1): scalar (%d, 0), model (%d, %d)" % (
                bx, dx, tvx[0, bx], tvy[0, bx]))
    hvx, hvy = levels[("half row -1", "mc")]
    mtx = levels[("quarter row -1", "mc")][0]
    for bx in (0, 9):
        px = 2 * int(mtx[0, bx >> 1])
        cost, dx, dy = scalar_best(half_mono, half_color, bx, -1, px, 0, range(-2, 3), range(-1, 2), 9)
        if (px + dx, 0) != (int(hvx[0, bx]), int(hvy[0, bx])):
            errors.append("half mc block (%d, -1) differs" % bx)

    hvx, hvy = levels[("half", "mc")]
    mqx, mqy = levels[("quarter", "mc")]
    for bx, by in ((0, 1), (5, 1), (15, 1)):
        px, py = 2 * int(mqx[(by - 1) >> 1, bx >> 1]), 2 * int(mqy[(by - 1) >> 1, bx >> 1])
        cost, dx, dy = scalar_best(half_mono, half_color, bx, by, px, py, range(-2, 3), range(-1, 2), 9)
        if (px + dx, py + dy) != (int(hvx[by, bx]), int(hvy[by, bx])):
            errors.append("half mc block (%d, %d) differs" % (bx, by))

    fvx, fvy = levels[("full", "cm")]
    hcx, hcy = levels[("half", "cm")]
    htx, hty = levels[("half row -1", "cm")]
    for bx, by in ((0, 0), (9, 1), (31, 3)):
        if by == 0:
            px, py = 2 * int(htx[0, bx >> 1]), 2 * int(hty[0, bx >> 1])
        else:
            px, py = 2 * int(hcx[(by - 1) >> 1, bx >> 1]), 2 * int(hcy[(by - 1) >> 1, bx >> 1])
        costs = {}
        for dx in range(-2, 3):
            for dy in range(-1, 2):
                sad = sum(abs(scalar_read(color, 8 * bx + i, 8 * by + j)
                              - scalar_read(mono, 8 * bx + px + dx + i, 8 * by + py + dy + j))
                          for i in range(8) for j in range(8))
                costs[(dx, dy)] = sad + (9 if (dx, dy) != (0, 0) else 0)
        dxb, dyb = min(costs, key=lambda k: (costs[k], k[0], k[1]))
        if (px + dxb, py + dyb) != (int(fvx[by, bx]), int(fvy[by, bx])):
            errors.append("full cm block (%d, %d) integer vector differs" % (bx, by))
            continue
        fx = 0
        if dxb not in (-2, 2):
            fx = scalar_parabola(costs[(dxb - 1, dyb)], costs[(dxb, dyb)], costs[(dxb + 1, dyb)])
        fy = 0
        if dyb == 0:
            fy = scalar_parabola(costs[(dxb, -1)], costs[(dxb, 0)], costs[(dxb, 1)])
        if (4 * (px + dxb) + fx, 4 * (py + dyb) + fy) != (int(vectors["qx_cm"][by, bx]), int(vectors["qy_cm"][by, bx])):
            errors.append("full cm block (%d, %d) quarter-pixel vector differs" % (bx, by))

    for bx, by in ((0, 0), (13, 1), (31, 3)):
        qx, qy = int(vectors["qx_cm"][by, bx]), int(vectors["qy_cm"][by, bx])
        mx = min(max((32 * bx + 16 + qx) // 32, 0), 31)
        my = min(max((32 * by + 16 + qy) // 32, 0), 3)
        curv = min(255, (int(vectors["den_x_cm"][by, bx]) + int(vectors["den_y_cm"][by, bx])) >> 2)
        dist = abs(qx + int(vectors["qx_mc"][my, mx])) + abs(qy + int(vectors["qy_mc"][my, mx]))
        conf = (curv * max(0, 255 - 6 * dist) + 128) >> 8
        if conf != int(vectors["conf"][by, bx]):
            errors.append("conf of block (%d, %d) = %d, scalar %d" % (bx, by, vectors["conf"][by, bx], conf))

    guide = trace[-1][2]
    for x, y in ((0, 0), (100, 17), (255, 31)):
        qx, qy = int(vectors["qx_cm"][y >> 3, x >> 3]), int(vectors["qy_cm"][y >> 3, x >> 3])
        sx, sy = 4 * x + qx, 4 * y + qy
        ix, fx, iy, fy = sx >> 2, sx & 3, sy >> 2, sy & 3
        value = ((4 - fx) * (4 - fy) * scalar_read(mono, ix, iy) + fx * (4 - fy) * scalar_read(mono, ix + 1, iy)
                 + (4 - fx) * fy * scalar_read(mono, ix, iy + 1) + fx * fy * scalar_read(mono, ix + 1, iy + 1) + 8) >> 4
        if value != int(guide[y, x]):
            errors.append("guide pixel (%d, %d) differs" % (x, y))

        window = [(x + i, y + j) for i in range(-2, 3) for j in range(-2, 3)]
        s_i = sum(scalar_read(guide, u, v) for u, v in window)
        s_p = sum(scalar_read(color, u, v) for u, v in window)
        s_ii = sum(scalar_read(guide, u, v) ** 2 for u, v in window)
        s_ip = sum(scalar_read(guide, u, v) * scalar_read(color, u, v) for u, v in window)
        cov = 25 * s_ip - s_i * s_p
        var = 25 * s_ii - s_i * s_i + 3000
        a = 0
        if cov != 0 and var != 0:
            a = int(model.antilog_fixed(int(model.log2_fixed(abs(cov))) - int(model.log2_fixed(var)), 8))
            a = (1 if cov > 0 else -1) * min(1023, a)
        n = 256 * s_p + a * (25 * int(guide[y, x]) - s_i)
        q = min(max(((n + 3200) * 5243) >> 25, 0), 1023)
        p = int(color[y, x])
        w = int(vectors["conf"][y >> 3, x >> 3])
        out = min(max(p + ((w * (q - p) + 128) >> 8), 0), 1023)
        if out != int(fused[y, x]):
            errors.append("fused pixel (%d, %d) = %d, scalar %d" % (x, y, fused[y, x], out))
    return errors


def scalar_parabola(c_minus, c_zero, c_plus):
    num = c_minus - c_plus
    den = c_minus + c_plus - 2 * c_zero
    if den == 0 or num == 0:
        return 0
    step = int(model.antilog_fixed(int(model.log2_fixed(abs(num))) - int(model.log2_fixed(den)) + 4096, 0))
    return (1 if num > 0 else -1) * min(2, step)


def check_shift_found():
    errors = []
    rng = np.random.default_rng(9)
    scene = rng.integers(0, 1024, (64 + 40, model.WIDTH + 40))
    mono = scene[8:8 + 64, 8:8 + model.WIDTH]
    color = scene[8 + 4:8 + 4 + 64, 8 + 8:8 + 8 + model.WIDTH]
    settings = model.Settings(2, 16, 0x1004, 0x1900)
    fused, vectors = model.fuse_stripe(mono, color, settings)
    inner = (slice(3, 7), slice(1, 31))
    for key, target in (("qx_cm", 32), ("qy_cm", 16), ("qx_mc", -32), ("qy_mc", -16)):
        if np.max(np.abs(vectors[key][inner] - target)) > 1:
            errors.append("%s of a pure (8, 4) shift is not %d" % (key, target))
    return errors


def check_uniform_disparity():
    errors = []
    source = gen_cases.Source(83)
    height = 96
    disparity = 40
    scene = gen_cases.Scene(source, [(24.0, 180.0), (6.0, 100.0), (2.0, 45.0)], y_span=(-64, height + 64))
    mono, color = gen_cases.make_pair(source, scene, height, lambda x, y: (disparity + 0.0 * x, 0.0 * y),
                                      1.0, 0.0, 2.0, 2.0)
    trace = []
    model.fuse_stripe(mono, color, model.Settings(height // 32, 0x10, 0x1004, 0x1900), trace=trace)
    levels = {(level, name): (vx, vy) for level, name, vx, vy in trace if level != "guide"}

    # a block counts where its quarter-level parent finds the whole match inside the stripe
    for name, target in (("cm", disparity), ("mc", -disparity)):
        vx, vy = levels[("full", name)]
        columns = [bx for bx in range(32) if 0 <= 8 * (bx >> 2) + target // 4 <= 56]
        wrong = [(by, bx) for by in range(vx.shape[0]) for bx in columns
                 if abs(int(vx[by, bx]) - target) > 1 or abs(int(vy[by, bx])) > 1]
        if wrong:
            rows = sorted({by for by, _ in wrong})
            worst = max(abs(int(vx[by, bx]) - target) for by, bx in wrong)
            errors.append("%s: %d of %d blocks off the disparity of %d by up to %d pixels, block rows %s" % (
                name, len(wrong), len(columns) * vx.shape[0], target, worst, rows))
    return errors


def depth_edge_pair():
    """Textured background at 3 pixels of disparity, foreground rectangle at (40, 4) pixels."""
    height = 96
    left, top, right, bottom = 64, 16, 192, 80
    near, far = (40, 4), (3, 0)
    source = gen_cases.Source(61)
    span = (-64, height + 64)
    background = gen_cases.Scene(source, [(16.0, 200.0), (5.0, 110.0), (2.0, 45.0)], y_span=span)
    foreground = gen_cases.Scene(source, [(12.0, 220.0), (4.0, 120.0), (1.5, 40.0)], y_span=span)
    x, y = gen_cases.grid(height)
    inside = lambda u, v: (u >= left) & (u < right) & (v >= top) & (v < bottom)
    mono = np.where(inside(x - near[0], y - near[1]), foreground(x, y), background(x, y))
    color = np.where(inside(x, y), foreground(x + near[0], y + near[1]), background(x + far[0], y + far[1]))
    mono = gen_cases.to_pixels(mono + source.noise(x.shape, 2.0))
    color = gen_cases.to_pixels(color + source.noise(x.shape, 2.0))

    # layer of every color block, -1 where mixed
    def layer(mask):
        return np.where(mask.all(axis=(1, 3)), 1, np.where(~mask.any(axis=(1, 3)), 0, -1))

    rows_b = height // 8
    blocks = lambda mask: mask.reshape(rows_b, 8, 32, 8)
    color_layer = layer(blocks(inside(x, y)))
    truth = {}
    for by in range(rows_b):
        for bx in range(32):
            kind = color_layer[by, bx]
            if kind < 0:
                continue
            dx, dy = near if kind else far
            u, v = np.meshgrid(np.arange(8 * bx, 8 * bx + 8) + dx, np.arange(8 * by, 8 * by + 8) + dy)
            in_mono = inside(u - near[0], v - near[1])
            if (kind and in_mono.all()) or (not kind and not in_mono.any()):
                truth[(bx, by)] = (4 * dx, 4 * dy)
    return mono, color, truth


def check_depth_edge_agreement():
    # with a curvature shift of 0 every textured block saturates its curvature, so that conf shows the
    # agreement alone; a penalty of 4 per quarter pixel leaves 223 or more for a distance up to 8
    mono, color, truth = depth_edge_pair()
    settings = model.Settings(mono.shape[0] // 32, 0x10, 0x0400, 0x1900)
    _, vectors = model.fuse_stripe(mono, color, settings)
    rows_b = mono.shape[0] // 8
    curvature = np.minimum(255, vectors["den_x_cm"] + vectors["den_y_cm"])
    consistent = low = 0
    worst = 255
    misses = []
    for (bx, by), (tx, ty) in sorted(truth.items(), key=lambda item: (item[0][1], item[0][0])):
        qx, qy = int(vectors["qx_cm"][by, bx]), int(vectors["qy_cm"][by, bx])
        if abs(qx - tx) > 2 or abs(qy - ty) > 2 or curvature[by, bx] < 255:
            continue

        # the mono block that holds the true match must point back
        mx = min(max((32 * bx + 16 + tx) // 32, 0), 31)
        my = min(max((32 * by + 16 + ty) // 32, 0), rows_b - 1)
        if abs(int(vectors["qx_mc"][my, mx]) + tx) > 2 or abs(int(vectors["qy_mc"][my, mx]) + ty) > 2:
            continue
        consistent += 1
        conf = int(vectors["conf"][by, bx])
        worst = min(worst, conf)
        if conf < 222:
            low += 1
            misses.append("(%d, %d) conf %d" % (bx, by, conf))
    print("     depth edge: %d consistent blocks, %d with agreement below 223, lowest conf %d" % (
        consistent, low, worst))
    errors = []

    # every block against the rule written out
    for by in range(rows_b):
        for bx in range(32):
            qx, qy = int(vectors["qx_cm"][by, bx]), int(vectors["qy_cm"][by, bx])
            mx = min(max((32 * bx + 16 + qx) // 32, 0), 31)
            my = min(max((32 * by + 16 + qy) // 32, 0), rows_b - 1)
            dist = abs(qx + int(vectors["qx_mc"][my, mx])) + abs(qy + int(vectors["qy_mc"][my, mx]))
            conf = (int(curvature[by, bx]) * max(0, 255 - 4 * dist) + 128) >> 8
            if conf != int(vectors["conf"][by, bx]):
                errors.append("conf of block (%d, %d) = %d, rule gives %d" % (bx, by, vectors["conf"][by, bx], conf))
                break
    if consistent < 50:
        errors.append("only %d blocks with a consistent match" % consistent)
    if low:
        errors.append("%d consistent blocks with low agreement, first %s" % (low, ", ".join(misses[:4])))
    return errors


def check_case_compare():
    errors = []
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "still")
    if not os.path.exists(os.path.join(folder, "fused.hex")):
        return ["case still is missing"]
    good = model.run_case(folder)
    expected = model.read_hex(os.path.join(folder, "fused.hex"))
    if good != expected:
        errors.append("case still does not match its fused.hex")
    with tempfile.TemporaryDirectory() as scratch:
        for name in ("params.hex", "color.hex"):
            with open(os.path.join(folder, name)) as src, open(os.path.join(scratch, name), "w") as dst:
                dst.write(src.read())
        mono = model.read_hex(os.path.join(folder, "mono.hex"))
        mono[1000] ^= 0x40
        model.write_hex(os.path.join(scratch, "mono.hex"), mono)
        if model.run_case(scratch) == expected:
            errors.append("a mono stream with one flipped bit still gave the expected output")
    return errors


CHECKS = [
    ("converter tables against their formulas", check_tables),
    ("a corrupted table is rejected", check_tables_reject_bad),
    ("hand-computed values", check_hand_values),
    ("converter accuracy", check_converters_accuracy),
    ("scalar search, warp and filter", check_against_scalar),
    ("pure shift found", check_shift_found),
    ("uniform disparity of 40 pixels, top rows included", check_uniform_disparity),
    ("agreement of consistent blocks at a depth edge", check_depth_edge_agreement),
    ("case still, and a corrupted copy of it", check_case_compare),
]


def main():
    passed = failed = 0
    for title, check in CHECKS:
        try:
            errors = check()
        except Exception as error:
            errors = ["crashed: %r" % error]
        if errors:
            failed += 1
            print("FAIL %s" % title)
            for line in errors:
                print("     %s" % line)
        else:
            passed += 1
            print("ok   %s" % title)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
