#!/usr/bin/env python3
import argparse
import sys

import numpy as np

WIDTH = 256
BLOCK = 8

LOG_BASE = (0, 696, 1319, 1882, 2396, 2869, 3307, 3715)
LOG_SLOPE = (1392, 1245, 1126, 1028, 946, 876, 815, 763)
ANTILOG_BASE = (0, 371, 775, 1216, 1697, 2221, 2793, 3416)
ANTILOG_SLOPE = (741, 809, 882, 962, 1049, 1143, 1247, 1360)

QUARTER_RANGE = (range(-16, 17), range(-2, 3))
REFINE_RANGE = (range(-2, 3), range(-1, 2))


class Settings:
    def __init__(self, stripe_height, search, confidence, filter_reg):
        units = stripe_height & 0xFF
        self.height = 32 * max(1, units)
        self.bias = search & 0xFF
        self.conf_shift = confidence & 0xF
        self.conf_penalty = (confidence >> 8) & 0xFF
        self.eps = filter_reg & 0xFFFFFF
        self.registers = (stripe_height, search, confidence, filter_reg)


# converters

def bit_position(x):
    x = np.asarray(x, dtype=np.int64)
    k = np.zeros_like(x)
    for b in range(1, 63):
        k = np.where((x >> b) > 0, b, k)
    return k


def log2_fixed(x):
    x = np.asarray(x, dtype=np.int64)
    assert np.all(x > 0)
    k = bit_position(x)
    up = np.maximum(12 - k, 0)
    down = np.maximum(k - 12, 0)
    m = np.where(k <= 12, (x << up) & 4095, (x >> down) & 4095)
    i = m >> 9
    t = m & 511
    base = np.asarray(LOG_BASE, dtype=np.int64)[i]
    slope = np.asarray(LOG_SLOPE, dtype=np.int64)[i]
    return 4096 * k + base + ((slope * t + 512) >> 10)


def antilog_fixed(value, q):
    value = np.asarray(value, dtype=np.int64)
    k = value >> 12
    f = value & 4095
    j = f >> 9
    u = f & 511
    base = np.asarray(ANTILOG_BASE, dtype=np.int64)[j]
    slope = np.asarray(ANTILOG_SLOPE, dtype=np.int64)[j]
    mantissa = 4096 + base + ((slope * u + 512) >> 10)
    s = k + q - 12
    assert np.all(s < 48) and np.all(s > -62)
    left = mantissa << np.maximum(s, 0)
    right_count = np.maximum(-s, 1)
    right = (mantissa + (np.int64(1) << (right_count - 1))) >> right_count
    return np.where(s >= 0, left, right)


# pyramid

def downscale(image):
    pair = (image[:, 0::2] + image[:, 1::2] + 1) >> 1
    return (pair[0::2, :] + pair[1::2, :] + 1) >> 1


def clamped(image, rows, cols):
    height, width = image.shape
    return image[np.clip(rows, 0, height - 1), np.clip(cols, 0, width - 1)]


# block search at one level

def level_costs(ref, cand, pred_x, pred_y, offsets_x, offsets_y, bias, first_row=0):
    height, width = ref.shape
    rows_b, cols_b = height // BLOCK, width // BLOCK
    ref_blocks = ref.reshape(rows_b, BLOCK, cols_b, BLOCK).transpose(0, 2, 1, 3)
    lane = np.arange(BLOCK)
    base_x = (BLOCK * np.arange(cols_b))[None, :, None] + pred_x[:, :, None]
    base_y = (BLOCK * np.arange(first_row, first_row + rows_b))[:, None, None] + pred_y[:, :, None]
    costs = np.zeros((rows_b, cols_b, len(offsets_y), len(offsets_x)), dtype=np.int64)
    for a, dy in enumerate(offsets_y):
        rows = base_y + dy + lane
        for b, dx in enumerate(offsets_x):
            cols = base_x + dx + lane
            block = clamped(cand, rows[:, :, :, None], cols[:, :, None, :])
            sad = np.abs(ref_blocks - block).sum(axis=(2, 3))
            costs[:, :, a, b] = sad + (bias if (dx, dy) != (0, 0) else 0)
    return costs


def best_offset(costs, offsets_x, offsets_y):
    # flatten with dx as the major key so that argmin gives the tie rule
    rows_b, cols_b, count_y, count_x = costs.shape
    flat = costs.transpose(0, 1, 3, 2).reshape(rows_b, cols_b, count_x * count_y)
    index = np.argmin(flat, axis=2)
    ix = index // count_y
    iy = index % count_y
    return ix, iy, np.asarray(offsets_x)[ix], np.asarray(offsets_y)[iy]


def parabola(c_minus, c_zero, c_plus, at_edge):
    num = c_minus - c_plus
    den = c_minus + c_plus - 2 * c_zero
    assert np.all(den >= 0)
    active = (~at_edge) & (den != 0) & (num != 0)
    safe_num = np.where(active, np.abs(num), 1)
    safe_den = np.where(active, den, 1)
    step = antilog_fixed(log2_fixed(safe_num) - log2_fixed(safe_den) + 4096, 0)
    fraction = np.where(active, np.sign(num) * np.minimum(2, step), 0)
    curvature = np.where(at_edge, 0, den)
    return fraction, curvature


def predictor_from(parent, rows_b, cols_b, first_row=0):
    """Predictors of block rows first_row .. rows_b - 1; parent row 0 holds block row -1."""
    pred = np.zeros((rows_b - first_row, cols_b), dtype=np.int64)
    for row in range(first_row, rows_b):
        pred[row - first_row, :] = 2 * parent[((row - 1) >> 1) + 1, np.arange(cols_b) >> 1]
    return pred


def with_row_above(image):
    # block row -1 reads only line 0, through the clamping rule
    return np.concatenate([np.repeat(image[:1], BLOCK, axis=0), image])


def search_direction(ref_levels, cand_levels, bias, trace=None, name=""):
    quarter_ref, half_ref, full_ref = ref_levels
    quarter_cand, half_cand, full_cand = cand_levels

    # quarter and half levels with block row -1 first
    rows_q, cols_q = quarter_ref.shape[0] // BLOCK + 1, quarter_ref.shape[1] // BLOCK
    zero = np.zeros((rows_q, cols_q), dtype=np.int64)
    offsets_x, offsets_y = QUARTER_RANGE
    costs = level_costs(with_row_above(quarter_ref), quarter_cand, zero, zero, offsets_x, offsets_y, bias, -1)
    _, _, dx, dy = best_offset(costs, offsets_x, offsets_y)
    vx, vy = dx, dy
    vy[0, :] = 0
    if trace is not None:
        trace.append(("quarter", name, vx[1:], vy[1:]))
        trace.append(("quarter row -1", name, vx[:1], vy[:1]))

    offsets_x, offsets_y = REFINE_RANGE
    for level, ref, cand in (("half", half_ref, half_cand), ("full", full_ref, full_cand)):
        first_row = -1 if level == "half" else 0
        rows_b, cols_b = ref.shape[0] // BLOCK, ref.shape[1] // BLOCK
        pred_x = predictor_from(vx, rows_b, cols_b, first_row)
        pred_y = predictor_from(vy, rows_b, cols_b, first_row)
        searched = with_row_above(ref) if first_row else ref
        costs = level_costs(searched, cand, pred_x, pred_y, offsets_x, offsets_y, bias, first_row)
        ix, iy, dx, dy = best_offset(costs, offsets_x, offsets_y)
        vx, vy = pred_x + dx, pred_y + dy
        if first_row:
            vy[0, :] = 0
            if trace is not None:
                trace.append((level + " row -1", name, vx[:1], vy[:1]))
        if trace is not None:
            trace.append((level, name, vx[-first_row:], vy[-first_row:]))

    take = lambda a, b: np.take_along_axis(
        np.take_along_axis(costs, a[:, :, None, None], axis=2), b[:, :, None, None], axis=3)[:, :, 0, 0]
    c_zero = take(iy, ix)
    edge_x = (dx == -2) | (dx == 2)
    edge_y = (dy == -1) | (dy == 1)
    fx, den_x = parabola(take(iy, np.clip(ix - 1, 0, 4)), c_zero, take(iy, np.clip(ix + 1, 0, 4)), edge_x)
    fy, den_y = parabola(take(np.clip(iy - 1, 0, 2), ix), c_zero, take(np.clip(iy + 1, 0, 2), ix), edge_y)
    return 4 * vx + fx, 4 * vy + fy, den_x, den_y


def displaced_block(qx, qy):
    # mono block that holds the centre of each color block's cm match
    rows_b, cols_b = qx.shape
    by, bx = np.mgrid[0:rows_b, 0:cols_b]
    mx = np.clip((32 * bx + 16 + qx) >> 5, 0, cols_b - 1)
    my = np.clip((32 * by + 16 + qy) >> 5, 0, rows_b - 1)
    return mx, my


def confidence(cm, mc, settings):
    qx_cm, qy_cm, den_x, den_y = cm
    qx_mc, qy_mc, _, _ = mc
    curv = np.minimum(255, (den_x + den_y) >> settings.conf_shift)
    mx, my = displaced_block(qx_cm, qy_cm)
    dist = np.abs(qx_cm + qx_mc[my, mx]) + np.abs(qy_cm + qy_mc[my, mx])
    agree = np.maximum(0, 255 - dist * settings.conf_penalty)
    return (curv * agree + 128) >> 8


# warp and guided filter

def per_pixel(block_values, height):
    return np.repeat(np.repeat(block_values, BLOCK, axis=0), BLOCK, axis=1)[:height, :WIDTH]


def warp(mono, qx, qy):
    height = mono.shape[0]
    y, x = np.mgrid[0:height, 0:WIDTH]
    sx = 4 * x + per_pixel(qx, height)
    sy = 4 * y + per_pixel(qy, height)
    ix, fx = sx >> 2, sx & 3
    iy, fy = sy >> 2, sy & 3
    m00 = clamped(mono, iy, ix)
    m10 = clamped(mono, iy, ix + 1)
    m01 = clamped(mono, iy + 1, ix)
    m11 = clamped(mono, iy + 1, ix + 1)
    total = (4 - fx) * (4 - fy) * m00 + fx * (4 - fy) * m10 + (4 - fx) * fy * m01 + fx * fy * m11
    return (total + 8) >> 4


def box5(image):
    height, width = image.shape
    padded = np.pad(image, 2, mode="edge")
    total = np.zeros_like(image)
    for j in range(5):
        for i in range(5):
            total += padded[j:j + height, i:i + width]
    return total


def guided_filter(color, guide, conf, eps, stats=None):
    height = color.shape[0]
    s_i = box5(guide)
    s_p = box5(color)
    s_ii = box5(guide * guide)
    s_ip = box5(guide * color)
    cov = 25 * s_ip - s_i * s_p
    var = 25 * s_ii - s_i * s_i + eps
    assert np.all(np.abs(cov) < 2 ** 30) and np.all(var >= 0) and np.all(var < 2 ** 31)
    active = (cov != 0) & (var != 0)
    safe_cov = np.where(active, np.abs(cov), 1)
    safe_var = np.where(active, var, 1)
    gain = antilog_fixed(log2_fixed(safe_cov) - log2_fixed(safe_var), 8)
    a = np.where(active, np.sign(cov) * np.minimum(1023, gain), 0)
    t = 25 * guide - s_i
    n = 256 * s_p + a * t
    q = np.clip(((n + 3200) * 5243) >> 25, 0, 1023)
    w = per_pixel(conf, height)
    if stats is not None:
        stats["var_zero"] = stats.get("var_zero", 0) + int(np.sum(var == 0))
        stats["cov_negative"] = stats.get("cov_negative", 0) + int(np.sum(cov < 0))
        stats["gain_saturated"] = stats.get("gain_saturated", 0) + int(np.sum(np.abs(a) == 1023))
        raw = ((n + 3200) * 5243) >> 25
        stats["estimate_saturated"] = stats.get("estimate_saturated", 0) + int(np.sum((raw < 0) | (raw > 1023)))
    return np.clip(color + ((w * (q - color) + 128) >> 8), 0, 1023)


# stripe

def fuse_stripe(mono, color, settings, trace=None, stats=None):
    mono = np.asarray(mono, dtype=np.int64)
    color = np.asarray(color, dtype=np.int64)
    assert mono.shape == (settings.height, WIDTH) == color.shape
    mono_half = downscale(mono)
    color_half = downscale(color)
    mono_levels = (downscale(mono_half), mono_half, mono)
    color_levels = (downscale(color_half), color_half, color)

    cm = search_direction(color_levels, mono_levels, settings.bias, trace, "cm")
    mc = search_direction(mono_levels, color_levels, settings.bias, trace, "mc")
    conf = confidence(cm, mc, settings)

    guide = warp(mono, cm[0], cm[1])
    fused = guided_filter(color, guide, conf, settings.eps, stats)
    vectors = {"qx_cm": cm[0], "qy_cm": cm[1], "conf": conf, "qx_mc": mc[0], "qy_mc": mc[1],
               "den_x_cm": cm[2], "den_y_cm": cm[3]}
    if trace is not None:
        trace.append(("guide", "", guide, None))
    return fused, vectors


# stream packing

def pack_beats(image):
    image = np.asarray(image, dtype=np.int64)
    return ((image[:, 1::2] & 1023) << 16 | (image[:, 0::2] & 1023)).reshape(-1)


def unpack_beats(beats, height):
    beats = np.asarray(beats, dtype=np.int64).reshape(height, WIDTH // 2)
    image = np.zeros((height, WIDTH), dtype=np.int64)
    image[:, 0::2] = beats & 1023
    image[:, 1::2] = (beats >> 16) & 1023
    return image


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def write_hex(path, values, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("// %s\n" % header)
        for value in values:
            handle.write("%08x\n" % value)


def read_params(path):
    values = read_hex(path)
    count = values[0]
    assert len(values) == 1 + 4 * count, "params: expected %d values" % (1 + 4 * count)
    return [Settings(*values[1 + 4 * s:5 + 4 * s]) for s in range(count)]


def run_case(folder):
    stripes = read_params(folder + "/params.hex")
    mono_beats = read_hex(folder + "/mono.hex")
    color_beats = read_hex(folder + "/color.hex")
    fused_beats = []
    position = 0
    for settings in stripes:
        count = 128 * settings.height
        mono = unpack_beats(mono_beats[position:position + count], settings.height)
        color = unpack_beats(color_beats[position:position + count], settings.height)
        fused, _ = fuse_stripe(mono, color, settings)
        fused_beats.extend(int(v) for v in pack_beats(fused))
        position += count
    assert position == len(mono_beats) == len(color_beats), "stream length differs from params"
    return fused_beats


def vector_lines(vectors):
    rows_b, cols_b = vectors["conf"].shape
    lines = []
    for by in range(rows_b):
        for bx in range(cols_b):
            lines.append("%d %d %d %d %d %d %d" % (
                bx, by, vectors["qx_cm"][by, bx], vectors["qy_cm"][by, bx], vectors["conf"][by, bx],
                vectors["qx_mc"][by, bx], vectors["qy_mc"][by, bx]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="run the model on a case folder")
    parser.add_argument("case", help="folder with params.hex, mono.hex and color.hex")
    parser.add_argument("--compare", action="store_true", help="compare with the folder's fused.hex")
    parser.add_argument("--output", help="write the fused beats to this file")
    args = parser.parse_args()

    fused = run_case(args.case)
    if args.output:
        write_hex(args.output, fused)
    if args.compare:
        expected = read_hex(args.case + "/fused.hex")
        if expected != fused:
            first = next(i for i, (a, b) in enumerate(zip(expected, fused)) if a != b) \
                if len(expected) == len(fused) else min(len(expected), len(fused))
            print("MISMATCH at beat %d" % first)
            return 1
        print("%s: %d beats match" % (args.case, len(fused)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
