#!/usr/bin/env python3
"""Writes a tall stripe of workload-like content for the steady-state rate of the search bench.

Arguments: output folder, height, and optionally the seed and the horizontal reach of the disparity field."""

import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))
import gen_cases  # noqa: E402
import lfe_model as model  # noqa: E402


def main():
    out_dir, height = sys.argv[1], int(sys.argv[2])
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 97
    reach = float(sys.argv[4]) if len(sys.argv) > 4 else 7.0
    source = gen_cases.Source(seed)
    span = (-64, height + 64)
    shapes = [gen_cases.rectangle(20, 10, 70, 50, 150.0), gen_cases.rectangle(150, 160, 230, 190, -170.0),
              gen_cases.half_plane(0.8, -1.0, 60.0, 90.0)]
    scene = gen_cases.Scene(source, [(32.0, 200.0), (8.0, 100.0), (3.0, 45.0), (1.5, 20.0)], shapes, y_span=span)
    field_x = gen_cases.Lattice(source, 128.0, y_span=span)
    field_y = gen_cases.Lattice(source, 160.0, y_span=span)
    disparity = lambda x, y: (9.0 + reach * field_x(x, y) + 0.02 * x, 2.0 * field_y(x, y))
    mono, color = gen_cases.make_pair(source, scene, height, disparity, 0.96, 5.0, 3.0, 4.0)
    settings = model.Settings(height // 32, 0x10, 0x1004, 0x1900)
    gen_cases.write_case(os.path.dirname(out_dir), os.path.basename(out_dir), [(settings, mono, color)], 0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
