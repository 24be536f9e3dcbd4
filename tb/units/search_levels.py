#!/usr/bin/env python3
"""Writes the model's quarter and half vectors of a case, one line per block and direction."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import lfe_model as model  # noqa: E402


def main():
    case, output = sys.argv[1], sys.argv[2]
    stripes = model.read_params(case + "/params.hex")
    mono_beats = model.read_hex(case + "/mono.hex")
    color_beats = model.read_hex(case + "/color.hex")
    position = 0
    lines = []
    for index, settings in enumerate(stripes):
        count = 128 * settings.height
        mono = model.unpack_beats(mono_beats[position:position + count], settings.height)
        color = model.unpack_beats(color_beats[position:position + count], settings.height)
        position += count
        trace = []
        model.fuse_stripe(mono, color, settings, trace=trace)
        for level, name, vx, vy in trace:
            if level.split(" ")[0] not in ("quarter", "half"):
                continue
            code = 2 if level.startswith("quarter") else 1
            first = -1 if level.endswith("row -1") else 0
            direction = 0 if name == "cm" else 1
            rows, cols = vx.shape
            for r in range(rows):
                for c in range(cols):
                    lines.append("%d %d %d %d %d %d %d" % (index, code, direction, r + first, c, vx[r, c], vy[r, c]))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
