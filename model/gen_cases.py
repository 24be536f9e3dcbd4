#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import lfe_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.join(HERE, "..", "tests", "cases")

# Only raw generator words and IEEE add, multiply and floor are used below (no
# library distributions or transcendental functions), so the files come out the
# same on every machine and numpy version.


class Source:
    def __init__(self, seed):
        self.bits = np.random.PCG64(seed)

    def uniform(self, shape):
        count = int(np.prod(shape))
        raw = self.bits.random_raw(count).astype(np.uint64) >> np.uint64(11)
        return (raw.astype(np.float64) * (1.0 / 9007199254740992.0)).reshape(shape)

    def noise(self, shape, sigma):
        # sum of four uniforms, scaled to the given standard deviation
        total = sum(self.uniform(shape) for _ in range(4)) - 2.0
        return total * (sigma * 1.7320508075688772)


class Lattice:
    def __init__(self, source, spacing, x_span=(-160, 420), y_span=(-64, 320)):
        self.spacing = float(spacing)
        self.x0, self.y0 = x_span[0], y_span[0]
        cols = int((x_span[1] - x_span[0]) / spacing) + 3
        rows = int((y_span[1] - y_span[0]) / spacing) + 3
        self.grid = 2.0 * source.uniform((rows, cols)) - 1.0

    def __call__(self, x, y):
        gx = (x - self.x0) / self.spacing
        gy = (y - self.y0) / self.spacing
        ix = np.floor(gx).astype(np.int64)
        iy = np.floor(gy).astype(np.int64)
        fx = gx - ix
        fy = gy - iy
        fx = fx * fx * (3.0 - 2.0 * fx)
        fy = fy * fy * (3.0 - 2.0 * fy)
        g = self.grid
        top = g[iy, ix] * (1.0 - fx) + g[iy, ix + 1] * fx
        bottom = g[iy + 1, ix] * (1.0 - fx) + g[iy + 1, ix + 1] * fx
        return top * (1.0 - fy) + bottom * fy


class Scene:
    """Texture layers plus sharp shapes, defined at any real position."""

    def __init__(self, source, layers, shapes=(), base=512.0, y_span=(-64, 320)):
        self.layers = [(Lattice(source, spacing, y_span=y_span), amplitude) for spacing, amplitude in layers]
        self.shapes = list(shapes)
        self.base = base

    def __call__(self, x, y):
        value = np.full(np.broadcast(x, y).shape, self.base)
        for lattice, amplitude in self.layers:
            value = value + amplitude * lattice(x, y)
        for shape in self.shapes:
            value = value + shape(x, y)
        return value


def rectangle(x0, y0, x1, y1, step):
    return lambda x, y: np.where((x >= x0) & (x < x1) & (y >= y0) & (y < y1), step, 0.0)


def half_plane(a, b, c, step):
    return lambda x, y: np.where(a * x + b * y > c, step, 0.0)


def to_pixels(value):
    return np.clip(np.floor(value + 0.5), 0, 1023).astype(np.int64)


def grid(height):
    y, x = np.mgrid[0:height, 0:model.WIDTH]
    return x.astype(np.float64), y.astype(np.float64)


def make_pair(source, scene, height, disparity, color_gain, color_offset, mono_sigma, color_sigma,
              y_origin=0.0):
    x, y = grid(height)
    y = y + y_origin
    dx, dy = disparity(x, y)
    mono = scene(x, y) + source.noise(x.shape, mono_sigma)
    gain = color_gain(x, y) if callable(color_gain) else color_gain
    color = gain * (scene(x + dx, y + dy) - 512.0) + 512.0 + color_offset
    color = color + source.noise(x.shape, color_sigma)
    return to_pixels(mono), to_pixels(color)


# cases

def case_still():
    source = Source(11)
    scene = Scene(source, [(24.0, 180.0), (6.0, 90.0), (2.0, 40.0)],
                  [rectangle(40, 4, 90, 26, 160.0), half_plane(1.0, 0.6, 190.0, -140.0)])
    field = Lattice(source, 96.0)
    disparity = lambda x, y: (5.25 + 2.0 * field(x, y), 0.75 + 0.5 * field(y, x))
    mono, color = make_pair(source, scene, 32, disparity, 0.92, 14.0, 3.0, 5.0)
    return [(model.Settings(0x01, 0x10, 0x1004, 0x1900), mono, color)]


def case_workload(extra_lines=0):
    source = Source(23)
    shapes = [rectangle(20, 10, 70, 50, 150.0), rectangle(150, 60, 230, 90, -170.0),
              half_plane(0.8, -1.0, 60.0, 90.0), rectangle(100, 100, 130, 124, 200.0)]
    scene = Scene(source, [(32.0, 200.0), (8.0, 100.0), (3.0, 45.0), (1.5, 20.0)], shapes)
    field_x = Lattice(source, 128.0)
    field_y = Lattice(source, 160.0)
    disparity = lambda x, y: (9.0 + 7.0 * field_x(x, y) + 0.02 * x, 2.0 * field_y(x, y))
    mono, color = make_pair(source, scene, 128, disparity, 0.96, 5.0, 3.0, 4.0)
    settings = model.Settings(0x04, 0x10, 0x1004, 0x1900)
    if extra_lines:
        # lines below the case, drawn after it so that the case itself stays the same
        mono_below, color_below = make_pair(source, scene, extra_lines, disparity, 0.96, 5.0, 3.0, 4.0, y_origin=128.0)
        mono = np.vstack([mono, mono_below])
        color = np.vstack([color, color_below])
        settings = model.Settings((128 + extra_lines) // 32, 0x10, 0x1004, 0x1900)
    return [(settings, mono, color)]


def worstcase_disparity(x, y):
    # one region per quarter-level block column, disparities at the ends of the range
    horizontal = np.array([62.5, -61.75, 58.25, -63.0, 40.5, -47.75, 61.0, -57.0])
    vertical = np.array([7.75, -8.0, 7.5, -7.25, 8.0, -7.5, 5.25, -6.0])
    column = np.clip(np.floor(x / 32.0).astype(np.int64), 0, 7)
    dx = horizontal[column] + 0.0 * y
    dy = vertical[(column + 3) % 8] + 0.0 * y
    return dx, dy


def case_worstcase():
    source = Source(37)
    scene = Scene(source, [(28.0, 190.0), (7.0, 110.0), (2.5, 50.0)],
                  [rectangle(-40, 8, 30, 40, 120.0), rectangle(200, 20, 300, 56, -130.0)])
    mono, color = make_pair(source, scene, 64, worstcase_disparity, 1.05, -20.0, 3.0, 4.0)
    return [(model.Settings(0x02, 0x08, 0x0803, 0x1900), mono, color)]


def case_banks():
    source = Source(41)
    scene = Scene(source, [(20.0, 170.0), (5.0, 100.0), (2.0, 35.0)],
                  [rectangle(60, 5, 110, 28, 140.0), half_plane(-1.0, 2.0, -120.0, 110.0)])
    field = Lattice(source, 64.0)
    first = lambda x, y: (-12.5 + 6.0 * field(x, y), -1.25)
    second = lambda x, y: (21.0 + 9.0 * field(x, y), 3.5 + 2.0 * field(y, x))
    mono_a, color_a = make_pair(source, scene, 32, first, 0.9, 10.0, 4.0, 7.0)
    mono_b, color_b = make_pair(source, scene, 64, second, 1.1, -25.0, 2.0, 9.0, y_origin=32.0)
    return [(model.Settings(0x01, 0x00, 0x2802, 0x000064), mono_a, color_a),
            (model.Settings(0x02, 0xFF, 0x0307, 0x0F4240), mono_b, color_b)]


def case_detail():
    source = Source(53)
    fine = Scene(source, [(1.25, 260.0), (2.5, 150.0), (10.0, 120.0)],
                 [rectangle(8, 2, 24, 30, 300.0), half_plane(1.0, 1.0, 230.0, -250.0)])
    x, y = grid(32)
    flat = ((x >= 96) & (x < 136)) | ((y >= 12) & (y < 20) & (x >= 180) & (x < 240))
    dx, dy = 3.5 + 0.0 * x, -0.25 + 0.0 * y
    mono = fine(x, y) + source.noise(x.shape, 2.0)
    shifted = fine(x + dx, y + dy) - 512.0
    inverted = (x >= 40) & (x < 88)
    boosted = (x >= 150) & (x < 176)
    gain = np.where(inverted, -0.8, np.where(boosted, 5.0, 0.95))
    color = gain * shifted + 512.0 + source.noise(x.shape, 3.0)
    boosted_mono = (x + dx >= 150) & (x + dx < 176)
    mono = np.where(boosted_mono, 512.0 + 0.2 * (mono - 512.0), mono)
    mono = np.where(flat, 300.0, mono)
    color = np.where(flat, 700.0, color)
    mono, color = to_pixels(mono), to_pixels(color)
    return [(model.Settings(0x01, 0x04, 0x0401, 0x000000), mono, color)]


def case_aligned():
    # one scene with no disparity, gain or offset between the images, so every vector is (0, 0)
    source = Source(61)
    scene = Scene(source, [(24.0, 180.0), (6.0, 90.0), (2.0, 40.0)],
                  [rectangle(30, 20, 110, 70, 150.0), half_plane(0.7, 1.0, 200.0, -120.0)])
    zero = lambda x, y: (0.0 * x, 0.0 * y)
    mono, color = make_pair(source, scene, 192, zero, 1.0, 0.0, 1.0, 1.0)
    return [(model.Settings(0x06, 0xFF, 0x1004, 0x1900), mono, color)]


def case_tall():
    # sixteen quarter block rows, so that the quarter ring wraps more than once
    source = Source(71)
    span = (-64, 600)
    shapes = [rectangle(30, 40, 90, 110, 160.0), rectangle(160, 210, 240, 260, -150.0),
              half_plane(0.5, -1.0, -300.0, 120.0), rectangle(90, 400, 140, 470, 190.0)]
    scene = Scene(source, [(28.0, 190.0), (7.0, 100.0), (2.5, 40.0)], shapes, y_span=span)
    field_x = Lattice(source, 112.0, y_span=span)
    field_y = Lattice(source, 144.0, y_span=span)
    disparity = lambda x, y: (-6.0 + 10.0 * field_x(x, y) + 0.03 * y, 1.5 * field_y(x, y))
    mono, color = make_pair(source, scene, 512, disparity, 0.94, 8.0, 3.0, 5.0)
    return [(model.Settings(0x10, 0x18, 0x0c03, 0x2000), mono, color)]


CASES = {
    "still": case_still,
    "workload": case_workload,
    "worstcase": case_worstcase,
    "banks": case_banks,
    "detail": case_detail,
    "aligned": case_aligned,
    "tall": case_tall,
}

# stripe tag of each case's first stripe; banks wraps from 63 to 0
FIRST_TAGS = {
    "still": 5,
    "workload": 21,
    "worstcase": 42,
    "banks": 63,
    "detail": 7,
    "aligned": 30,
    "tall": 50,
}


# the tall run checks these first lines of the workload case under a stripe height of 8160,
# so they must not depend on where the stripe ends
TALL_LINES = 104


def check_tall_lines():
    settings, mono, color = case_workload()[0]
    fused, _ = model.fuse_stripe(mono, color, settings)
    for extra_lines in (32, 64):
        taller_settings, taller_mono, taller_color = case_workload(extra_lines)[0]
        taller, _ = model.fuse_stripe(taller_mono, taller_color, taller_settings)
        differs = np.nonzero(np.any(taller[:fused.shape[0]] != fused, axis=1))[0]
        shared = int(differs[0]) if differs.size else fused.shape[0]
        print("workload   first %d fused lines unchanged by %d lines below the stripe" % (shared, extra_lines))
        if shared < TALL_LINES:
            print("workload   the tall run needs its first %d lines independent of the stripe height" % TALL_LINES)
            return 1
    return 0


# Procedural scenes for stripes too tall to keep as files. The testbench computes the same pixels
# with the same 32-bit integer formulas, so only the expected results are written.

WORD_MASK = 0xFFFFFFFF


def mix(value):
    # unsigned, so that the 32-bit products cannot overflow
    mask = np.uint64(WORD_MASK)
    value = np.asarray(value, dtype=np.int64).astype(np.uint64) & mask
    value = value ^ (value >> np.uint64(16))
    value = (value * np.uint64(0x7FEB352D)) & mask
    value = value ^ (value >> np.uint64(15))
    value = (value * np.uint64(0x846CA68B)) & mask
    return (value ^ (value >> np.uint64(16))).astype(np.int64)


def lattice(x, y, seed):
    key = ((y & 0xFFFF) << 16) | (x & 0xFFFF)
    return (mix(key ^ ((seed * 0x9E3779B9) & WORD_MASK)) & 1023) - 512


def layer(x, y, shift, seed):
    size = 1 << shift
    column, row = x >> shift, y >> shift
    fraction_x, fraction_y = x & (size - 1), y & (size - 1)
    top = lattice(column, row, seed) * (size - fraction_x) + lattice(column + 1, row, seed) * fraction_x
    bottom = lattice(column, row + 1, seed) * (size - fraction_x) + lattice(column + 1, row + 1, seed) * fraction_x
    return (top * (size - fraction_y) + bottom * fraction_y) >> (2 * shift)


def texture(x, y, seed):
    x = np.asarray(x, dtype=np.int64) + 64
    y = np.asarray(y, dtype=np.int64) + 64
    value = (512 + ((3 * layer(x, y, 5, seed)) >> 2) + (layer(x, y, 3, seed + 1) >> 1) + (layer(x, y, 1, seed + 2) >> 2)
             + (lattice(x, y, seed + 3) >> 3))
    return np.clip(value, 0, 1023)


def textured_pair(height, seed, shift_x, shift_y):
    y, x = np.mgrid[0:height, 0:model.WIDTH]
    return texture(x, y, seed), texture(x + shift_x, y + shift_y, seed)


def line_sums(beats, height):
    # FNV-1a over the 32-bit beats of each line
    lines = np.asarray(beats, dtype=np.uint64).reshape(height, model.WIDTH // 2)
    sums = np.full(height, 0x811C9DC5, dtype=np.uint64)
    for column in range(lines.shape[1]):
        sums = ((sums ^ lines[:, column]) * np.uint64(0x01000193)) & np.uint64(WORD_MASK)
    return [int(value) for value in sums]


def write_readme(folder):
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("Generated by model/gen_cases.py (make model); do not edit.\n")


# STRIPE_HEIGHT 255 with the other settings at reset. The bench draws the scene from scene.hex and
# checks every line by its sum and the last TALLEST_TAIL lines beat by beat.
TALLEST_SCENE = (1, 7, 1)
TALLEST_TAIL = 32


def write_tallest(out_dir):
    folder = os.path.join(out_dir, "tallest")
    os.makedirs(folder, exist_ok=True)
    seed, shift_x, shift_y = TALLEST_SCENE
    settings = model.Settings(0xFF, 0x10, 0x1004, 0x1900)
    mono, color = textured_pair(settings.height, seed, shift_x, shift_y)
    fused, vectors = model.fuse_stripe(mono, color, settings)
    beats = model.pack_beats(fused)
    model.write_hex(os.path.join(folder, "scene.hex"), TALLEST_SCENE)
    model.write_hex(os.path.join(folder, "line_sums.hex"), line_sums(beats, settings.height))
    model.write_hex(os.path.join(folder, "fused_tail.hex"), beats[-128 * TALLEST_TAIL:])
    write_readme(folder)
    print("%-10s H=%-6d lines=%d tail=%d conf median=%d" % (
        "tallest", settings.height, settings.height, TALLEST_TAIL, int(np.median(vectors["conf"]))))
    return 0


# The second stripe of the banks case (64 lines) under the reset values, where it is 256 lines high.
# Only fused lines that no line from 64 on can change are written, and at most RESET_LINES of them.
RESET_LINES = 16


def write_banks_reset(out_dir):
    folder = os.path.join(out_dir, "banks_reset")
    os.makedirs(folder, exist_ok=True)
    _, mono, color = case_banks()[1]
    settings = model.Settings(0x08, 0x10, 0x1004, 0x1900)
    below = settings.height - mono.shape[0]
    repeated = lambda image: np.repeat(image[-1:], below, axis=0)
    inverted = lambda image: 1023 - np.resize(image[::-1], (below, model.WIDTH))
    fills = []
    for fill in (repeated, inverted):
        fused, _ = model.fuse_stripe(np.vstack([mono, fill(mono)]), np.vstack([color, fill(color)]), settings)
        fills.append(fused)
    differs = np.nonzero(np.any(fills[0] != fills[1], axis=1))[0]
    shared = int(differs[0]) if differs.size else settings.height
    print("%-10s first %d fused lines independent of the lines below line 64, %d written" % (
        "banks_reset", shared, min(shared, RESET_LINES)))
    if shared < RESET_LINES:
        return 1
    model.write_hex(os.path.join(folder, "fused.hex"), model.pack_beats(fills[0][:RESET_LINES]))
    write_readme(folder)
    return 0


EXTRA_CASES = {
    "tallest": write_tallest,
    "banks_reset": write_banks_reset,
}


def tagged_beats(image, tag):
    beats = model.pack_beats(image)
    beats[0] |= (tag % 64) << 10
    return beats


def write_case(out_dir, name, stripes, first_tag):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    params = [len(stripes)]
    mono_beats, color_beats, fused_beats, lines = [], [], [], []
    stats = {}
    sub_pixel = 0
    blocks = 0
    for number, (settings, mono, color) in enumerate(stripes):
        params.extend(settings.registers)
        fused, vectors = model.fuse_stripe(mono, color, settings, stats=stats)
        mono_beats.extend(tagged_beats(mono, first_tag + number))
        color_beats.extend(tagged_beats(color, first_tag + number))
        fused_beats.extend(model.pack_beats(fused))
        lines.extend(model.vector_lines(vectors))
        sub_pixel += int(np.sum(vectors["qx_cm"] % 4 != 0) + np.sum(vectors["qy_cm"] % 4 != 0))
        blocks += vectors["conf"].size

    model.write_hex(os.path.join(folder, "params.hex"), params)
    model.write_hex(os.path.join(folder, "mono.hex"), mono_beats)
    model.write_hex(os.path.join(folder, "color.hex"), color_beats)
    model.write_hex(os.path.join(folder, "fused.hex"), fused_beats)
    with open(os.path.join(folder, "vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_readme(folder)

    heights = "+".join(str(s.height) for s, _, _ in stripes)
    conf = np.array([int(line.split()[4]) for line in lines])
    print("%-10s H=%-6s beats=%-6d blocks=%-4d sub-pixel axes=%-4d conf min/median/max=%d/%d/%d "
          "var0=%d cov<0=%d a_sat=%d q_sat=%d" % (
              name, heights, len(fused_beats), blocks, sub_pixel, conf.min(), int(np.median(conf)), conf.max(),
              stats["var_zero"], stats["cov_negative"], stats["gain_saturated"], stats["estimate_saturated"]))


def main():
    parser = argparse.ArgumentParser(description="generate the testbench cases")
    parser.add_argument("names", nargs="*", default=list(CASES) + list(EXTRA_CASES),
                        help="cases to generate (default: all)")
    parser.add_argument("--out", default=DEFAULT_OUT, help="cases folder")
    args = parser.parse_args()
    status = 0
    for name in args.names:
        if name in CASES:
            write_case(args.out, name, CASES[name](), FIRST_TAGS[name])
        elif name in EXTRA_CASES:
            status |= EXTRA_CASES[name](args.out)
        else:
            print("unknown case %s" % name)
            return 1
    if "workload" in args.names:
        status |= check_tall_lines()
    return status


if __name__ == "__main__":
    sys.exit(main())
