#!/usr/bin/env python3
"""Floorplan of imr, computed from the die outline.

  floorplan.py core X0 Y0 X1 Y1          prints the core area for the die
  floorplan.py plan X0 Y0 X1 Y1 FILE     writes the Tcl plan that the layout hooks read
  floorplan.py size CELL_AREA FLOPS      prints the die for a synthesized netlist
"""

import math
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# placement grid
SITE_W = 0.054
ROW_H = 0.27
RAIL_PITCH = 2 * ROW_H
GRID_X = 0.432
GRID_Y = 2.16
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)

# outline rules
UTILIZATION = 0.54
ASPECT = 1.5
MARGIN_X = 3.456
MARGIN_Y = 2.16

# macro spacing
HALO = 2.0
SOURCE_CHANNEL = 20.0
LINE_CHANNEL = 12.0
FIFO_CHANNEL = 12.0
LOGIC_GAP = 20.0

# keep-out for the process and temperature monitor
KEEPOUT = 14.0
KEEPOUT_X = 0.40
KEEPOUT_Y = 0.50

# cell growth from the synthesized netlist to the routed block
SCAN_FLOP_GROWTH = (1.35 - 1.08) * 0.27
LAYOUT_GROWTH = 1.15

SOURCE_BUFFER = "fakeram_256x128"
LINE_SRAM = "fakeram_256x64"
LEVELS_BUFFER = "fakeram7_64x256"
RECON_FIFO = "fakeregfile_128x64"
FIFO_PIN_SHIFT = 0.024
COUNTS = {SOURCE_BUFFER: 2, LINE_SRAM: 4, LEVELS_BUFFER: 2, RECON_FIFO: 2}


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def snap_down(value, step, offset=0.0):
    return round(math.floor((value - offset) / step + 1e-9) * step + offset, 4)


def snap_up(value, step, offset=0.0):
    return round(math.ceil((value - offset) / step - 1e-9) * step + offset, 4)


def macro_size(master):
    with open(os.path.join(PLATFORM, "lef", master + ".lef")) as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(found.group(1)), float(found.group(2))


def core_of(die):
    x0, y0, x1, y1 = die
    return (round(x0 + MARGIN_X, 4), round(y0 + MARGIN_Y, 4),
            round(x1 - MARGIN_X, 4), round(y1 - MARGIN_Y, 4))


def die_for(cell_area, flops):
    """Smallest 3:2 die whose core holds the cells and macros at the utilization."""
    macros = sum(n * macro_size(m)[0] * macro_size(m)[1] for m, n in COUNTS.items())
    cells = (cell_area + flops * SCAN_FLOP_GROWTH) * LAYOUT_GROWTH
    core = (cells + macros) / UTILIZATION
    height = math.sqrt(core / ASPECT)
    rows = math.ceil((height + 2 * MARGIN_Y) / RAIL_PITCH)
    die_h = round(rows * RAIL_PITCH, 4)
    die_w = snap(ASPECT * die_h, GRID_X)
    while (die_w - 2 * MARGIN_X) * (die_h - 2 * MARGIN_Y) < core:
        rows += 1
        die_h = round(rows * RAIL_PITCH, 4)
        die_w = snap(ASPECT * die_h, GRID_X)
    return macros, cells, core, die_w, die_h


def plan(die):
    cx0, cy0, cx1, cy1 = core_of(die)
    width = cx1 - cx0
    height = cy1 - cy0
    macros = {}

    # source buffers, west, pins facing across the ingest channel
    sb_w, sb_h = macro_size(SOURCE_BUFFER)
    sb_y = snap(cy0 + (height - sb_h) / 2, GRID_Y)
    macros[SOURCE_BUFFER] = [
        (cx0, sb_y, "MY"),
        (snap(cx0 + sb_w + SOURCE_CHANNEL, GRID_X), sb_y, "R0"),
    ]
    west_end = macros[SOURCE_BUFFER][1][0] + sb_w

    # levels buffers, stacked at the south-east, pins facing west
    lv_w, lv_h = macro_size(LEVELS_BUFFER)
    lv_x = snap_down(cx1 - lv_w, GRID_X)
    macros[LEVELS_BUFFER] = [
        (lv_x, cy0, "R0"),
        (lv_x, snap_up(cy0 + lv_h, GRID_Y), "R0"),
    ]
    levels_top = macros[LEVELS_BUFFER][1][1] + lv_h

    # reconstruction FIFOs, north-east, facing each other
    rf_w, rf_h = macro_size(RECON_FIFO)
    rf_y = snap_down(cy1 - rf_h, GRID_Y)
    rf_east = snap_down(cx1 - rf_w, GRID_X)
    rf_west = snap_down(rf_east - FIFO_CHANNEL - rf_w, GRID_X)

    # The register file's pins are 24 nm wide. On the grid above, the east
    # one's pin centres fall on M5 tracks and the router leaves hundreds of
    # faults at them, so it moves one pin width west, which puts them between
    # tracks as every other macro's pins are.
    rf_east = round(rf_east - FIFO_PIN_SHIFT, 4)
    macros[RECON_FIFO] = [(rf_west, rf_y, "MY"), (rf_east, rf_y, "R0")]

    # line SRAMs, north, two facing pairs that meet back to back
    ls_w, ls_h = macro_size(LINE_SRAM)
    ls_y = snap_down(cy1 - ls_h, GRID_Y)
    ls_x = snap_down(rf_west - LOGIC_GAP - 4 * ls_w - 2 * LINE_CHANNEL - 2 * HALO, GRID_X)
    pair_pitch = snap_up(2 * ls_w + LINE_CHANNEL + 2 * HALO, GRID_X)
    channel_pitch = snap_up(ls_w + LINE_CHANNEL, GRID_X)
    macros[LINE_SRAM] = []
    for pair in range(2):
        left = ls_x + pair * pair_pitch
        macros[LINE_SRAM].append((round(left, 4), ls_y, "MY"))
        macros[LINE_SRAM].append((round(left + channel_pitch, 4), ls_y, "R0"))
    line_end = macros[LINE_SRAM][-1][0] + ls_w

    # keep-out, centred on the die
    dx0, dy0, dx1, dy1 = die
    ko_x = snap(dx0 + KEEPOUT_X * (dx1 - dx0) - KEEPOUT / 2, GRID_X)
    ko_y = snap(dy0 + KEEPOUT_Y * (dy1 - dy0) - KEEPOUT / 2, ROW_H)
    keepout = (ko_x, ko_y, round(ko_x + KEEPOUT, 4), round(ko_y + KEEPOUT, 4))

    # pin edges: edge, from, to, layer, ports in order
    clock_x = snap((west_end + lv_x) / 2, M5_TRACK[1], M5_TRACK[0])
    scan_ports = [f"scan_in[{i}]" for i in range(18)] + [f"scan_out[{i}]" for i in range(18)]
    pins = [
        ("west", sb_y, sb_y + sb_h, "M4",
         ["src_valid", "src_ready", "src_first", "src_data[*]"]),
        ("north", cx0, west_end, "M5",
         ["hclk", "hresetn", "hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]",
          "hready", "hreadyout", "hresp", "hwdata[*]", "hrdata[*]"]),
        ("north", ls_x, line_end, "M5",
         ["iedge_valid", "iedge_ready", "iedge_first", "iedge_seq[*]", "iedge_data[*]"]),
        ("east", cy0, levels_top, "M4",
         ["lvl_valid", "lvl_ready", "lvl_first", "lvl_last", "lvl_data[*]"]),
        ("east", levels_top, cy1, "M4",
         ["rec_valid", "rec_ready", "rec_last", "rec_data[*]"]),
        ("south", clock_x, clock_x, "M5", ["clk"]),
        ("south", clock_x - 8.0, clock_x - 2.0, "M5", ["rst_n", "scan_en", "test_mode"]),
        ("south", west_end, clock_x - 10.0, "M5", scan_ports[:18]),
        ("south", clock_x + 2.0, lv_x, "M5", scan_ports[18:]),
    ]

    return {
        "die": die,
        "core": (cx0, cy0, cx1, cy1),
        "macros": macros,
        "macro_sizes": {m: macro_size(m) for m in macros},
        "keepout": keepout,
        "pins": pins,
        "clock_x": clock_x,
    }


def tcl_list(items):
    return "{" + " ".join(str(i) for i in items) + "}"


def write_plan(result, path):
    lines = [f"set ::plan(die) {tcl_list(result['die'])}",
             f"set ::plan(core) {tcl_list(result['core'])}",
             f"set ::plan(keepout) {tcl_list(result['keepout'])}",
             f"set ::plan(halo) {HALO}",
             "set ::plan(macros) {"]
    for master, sites in result["macros"].items():
        lines.append(f"  {master} {{{' '.join(tcl_list(s) for s in sites)}}}")
    lines.append("}")
    lines.append("set ::plan(pins) {")
    for edge, start, end, layer, ports in result["pins"]:
        lines.append(f"  {{{edge} {start:.3f} {end:.3f} {layer} {tcl_list(ports)}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main(argv):
    if len(argv) >= 2 and argv[1] == "core" and len(argv) == 6:
        print(" ".join(f"{v:g}" for v in core_of([float(v) for v in argv[2:6]])))
    elif len(argv) >= 2 and argv[1] == "plan" and len(argv) == 7:
        write_plan(plan([float(v) for v in argv[2:6]]), argv[6])
    elif len(argv) >= 2 and argv[1] == "size" and len(argv) == 4:
        macros, cells, core, die_w, die_h = die_for(float(argv[2]), int(argv[3]))
        print(f"macros {macros:.0f} um2, cells after layout {cells:.0f} um2, core {core:.0f} um2")
        print(f"die 0 0 {die_w:g} {die_h:g}")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
