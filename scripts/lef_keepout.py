#!/usr/bin/env python3
"""Open the monitor keep-out in a block abstract.

The abstract writer obstructs every layer it finds in use over the whole
outline, keep-out included, so the chip could place nothing there. This cuts
the keep-out's placement blockage out of the obstructions on the device and
M1 to M4 layers, which the block leaves empty inside it.
"""
import argparse
import re
import sys

OPEN_LAYERS = {"LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP",
               "M1", "V1", "M2", "V2", "M3", "V3", "M4"}


def keepout_box(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        raise ValueError("no UNITS line in the DEF")
    scale = float(units.group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
    if not section:
        raise ValueError("no BLOCKAGES section in the DEF")
    boxes = re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1))
    if len(boxes) != 1:
        raise ValueError(f"expected one placement blockage, found {len(boxes)}")
    return tuple(int(value) / scale for value in boxes[0])


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    hx0, hy0, hx1, hy1 = max(hx0, x0), max(hy0, y0), min(hx1, x1), min(hy1, y1)
    pieces = [
        (x0, y0, x1, hy0),
        (x0, hy1, x1, y1),
        (x0, hy0, hx0, hy1),
        (hx1, hy0, x1, hy1),
    ]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def open_keepout(lef_text, hole):
    lines = lef_text.splitlines()
    out = []
    in_obs = False
    layer = None
    cut = 0
    for line in lines:
        word = line.split()
        if word[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and word[:1] == ["END"]:
            in_obs = False
            layer = None
        elif in_obs and word[:1] == ["LAYER"]:
            layer = word[1]
        elif in_obs and word[:1] == ["RECT"] and layer in OPEN_LAYERS:
            numbers = re.fullmatch(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*", line)
            if not numbers:
                raise ValueError(f"unparsed obstruction: {line.strip()}")
            indent = line[:len(line) - len(line.lstrip())]
            rect = tuple(float(value) for value in numbers.groups())
            for piece in subtract(rect, hole):
                out.append(indent + "RECT  " + " ".join(f"{value:g}" for value in piece) + " ;")
            cut += 1
            continue
        out.append(line)
    if cut == 0:
        raise ValueError("no obstruction on M1 to M4 was found")
    return "\n".join(out) + "\n", cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        hole = keepout_box(open(args.def_file).read())
        text, cut = open_keepout(open(args.lef).read(), hole)
    except (OSError, ValueError) as error:
        sys.exit(f"lef_keepout: {error}")
    open(args.output, "w").write(text)
    print(f"lef_keepout: {cut} obstructions opened at ({hole[0]:g}, {hole[1]:g}) to ({hole[2]:g}, {hole[3]:g})")


if __name__ == "__main__":
    main()
