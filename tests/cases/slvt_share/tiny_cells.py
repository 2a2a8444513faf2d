#!/usr/bin/env python3
"""A DEF and a two-level netlist with a known mix of cell flavours.
Usage: tiny_cells.py {under,over} FOLDER"""

import os
import sys

# cells that count, per copy of the leaf module
LEAF = {
    "under": ["INVx1_ASAP7_75t_R"] * 3 + ["NAND2xp5_ASAP7_75t_L"] * 2 + ["SDFHx1_ASAP7_75t_SL"] * 2,
    "over": ["INVx1_ASAP7_75t_R"] * 2 + ["NAND2xp5_ASAP7_75t_L"] * 2 + ["SDFHx1_ASAP7_75t_SL"] * 3,
}

# cells that never count, all SLVT so that counting them would break the limit
PHYSICAL = ["TAPCELL_ASAP7_75t_SL"] * 2 + ["FILLERxp5_ASAP7_75t_SL"] * 3 + ["DECAPx1_ASAP7_75t_SL"] * 2
MACROS = ["fakeram_256x64"]


def write_def(case, path):
    masters = LEAF[case] * 2 + PHYSICAL + MACROS
    lines = ["VERSION 5.8 ;", "DESIGN imr ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(masters)} ;"]
    for index, master in enumerate(masters):
        if index % 3 == 0:
            # an entry may span lines
            lines.append(f"    - cell_{index} {master}\n      + PLACED ( {index * 540} 0 ) N ;")
        else:
            lines.append(f"    - \\u_block.cell_{index} {master} + SOURCE NETLIST + PLACED ( {index * 540} 270 ) FS ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_netlist(case, path):
    lines = ["/* two copies of one leaf */", "module leaf(a, y);", "  input a;", "  output y;", "  wire n;"]
    for index, master in enumerate(LEAF[case]):
        lines.append(f"  {master} \\cell[{index}]  (.A(a), .Y(n));")
    lines.append("endmodule")
    lines += ["module imr(a, y);", "  input a;", "  output [1:0] y;"]
    lines.append("  leaf u_leaf_0 (.a(a), .y(y[0])), u_leaf_1 (.a(a), .y(y[1]));")
    for index, master in enumerate(PHYSICAL):
        lines.append(f"  {master} physical_{index} ();")
    lines.append("  // the memory")
    lines.append(f"  {MACROS[0]} u_ram (.clk(a));")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in LEAF:
        sys.exit("usage: tiny_cells.py {under,over} FOLDER")
    os.makedirs(sys.argv[2], exist_ok=True)
    write_def(sys.argv[1], os.path.join(sys.argv[2], "imr.def"))
    write_netlist(sys.argv[1], os.path.join(sys.argv[2], "imr.v"))
