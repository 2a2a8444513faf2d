#!/usr/bin/env python3
"""A gate netlist with three short scan chains on two clocks, and copies of it
with a broken chain. Usage: tiny_chains.py CASE FOLDER"""

import os
import sys

# chain, clock net, flop masters in shift order
CHAINS = [
    (0, "gated_clk", ["SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R"]),
    (1, "clk", ["SDFHx1_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_R"]),
    (2, "hclk", ["SDFHx1_ASAP7_75t_R"] * 4),
]


def netlist(case):
    lines = [
        "module imr (clk, rst_n, scan_en, test_mode, scan_in, scan_out, hclk, hresetn, data_in, data_out);",
        "  input clk;", "  input rst_n;", "  input scan_en;", "  input test_mode;",
        "  input [2:0] scan_in;", "  output [2:0] scan_out;", "  input hclk;", "  input hresetn;",
        "  input [1:0] data_in;", "  output [1:0] data_out;",
        "  wire gated_clk;", "  wire enable;",
        "  TIELOx1_ASAP7_75t_R tie (.L(enable));",
        "  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));",
    ]
    for chain, clock, masters in CHAINS:
        previous = f"scan_in[{chain}]"
        for index, master in enumerate(masters):
            name = f"c{chain}_{index}"
            lines.append(f"  wire {name}_qn;")
            shift_in = previous
            if case == "broken" and chain == 2 and index == 2:
                shift_in = "data_in[0]"
            if chain == 2 and index == 1:
                # a hold buffer in the shift path
                lines.append(f"  wire {name}_si;")
                lines.append(f"  HB1xp67_ASAP7_75t_R {name}_hold (.A({previous}), .Y({name}_si));")
                shift_in = f"{name}_si"
            lines.append(f"  {master} {name} (.CLK({clock}), .D(data_in[{index % 2}]), .SE(scan_en), .SI({shift_in}), .QN({name}_qn));")
            previous = f"{name}_qn"
        lines.append(f"  BUFx2_ASAP7_75t_R out_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("  INVx1_ASAP7_75t_R out_data_0 (.A(c0_0_qn), .Y(data_out[0]));")
    lines.append("  INVx1_ASAP7_75t_R out_data_1 (.A(c2_0_qn), .Y(data_out[1]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("good", "broken"):
        sys.exit("usage: tiny_chains.py {good,broken} FOLDER")
    folder = sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "netlist.v"), "w") as out:
        out.write(netlist(sys.argv[1]))
    with open(os.path.join(folder, "scan_chains.tsv"), "w") as out:
        out.write("chain\tdomain\tlength\tfirst\tlast\n")
        for chain, clock, masters in CHAINS:
            domain = "hclk" if clock == "hclk" else "clk"
            out.write(f"{chain}\t{domain}\t{len(masters)}\tc{chain}_0\tc{chain}_{len(masters) - 1}\n")
