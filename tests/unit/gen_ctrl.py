#!/usr/bin/env python3
"""Writes the vectors of the mode mapper testbench from the reference model.

tests/cases/unit_ctrl/mode_mapper.hex holds one vector a line: every HEVC luma
mode with every block and neighbour case, packed most significant first under
a leading 1 in the order of the testbench's vector type.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import imr_model as model  # noqa: E402


def pack(fields):
    """One hex word of (value, width) fields, most significant first, under a leading 1."""
    word = 1
    width = 1
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
        width += bits
    return "%0*x" % ((width + 3) // 4, word)


def mode_mapper_vectors():
    lines = []
    for mode in range(35):
        for blk in range(16):
            for left in (0, 1):
                for above in (0, 1):
                    bx, by = model.block_offset(blk)
                    above_ok = by > 0 or bool(above)
                    left_ok = bx > 0 or bool(left)
                    modes = model.luma_candidates(mode, above_ok, left_ok, above_ok and left_ok)
                    cand = 0
                    valid = 0
                    for k in range(5):
                        cand |= (modes[k] if k < len(modes) else 2) << (4 * k)
                        valid |= (1 << k) if k < len(modes) else 0
                    chroma = model.chroma_candidates(mode, bool(above), bool(left), bool(above and left))
                    lines.append(pack([(mode, 6), (blk, 4), (left, 1), (above, 1), (cand, 20),
                                       (valid, 5), (chroma[0], 2), (len(chroma) - 1, 1)]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "..", "cases", "unit_ctrl"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lines = mode_mapper_vectors()
    with open(os.path.join(args.out, "mode_mapper.hex"), "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
