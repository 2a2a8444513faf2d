#!/usr/bin/env python3
"""A gate netlist with the block's ports and a handful of flops, and copies of
it with a faulty control output. Usage: tiny_imr.py CASE FOLDER"""

import os
import sys

CASES = ("good", "no_reset", "early_ready")

PORTS = [
    ("input", 1, "clk"), ("input", 1, "rst_n"), ("input", 1, "scan_en"), ("input", 1, "test_mode"),
    ("input", 18, "scan_in"), ("output", 18, "scan_out"),
    ("input", 1, "src_valid"), ("output", 1, "src_ready"), ("input", 1, "src_first"), ("input", 128, "src_data"),
    ("input", 1, "iedge_valid"), ("output", 1, "iedge_ready"), ("input", 1, "iedge_first"),
    ("input", 4, "iedge_seq"), ("input", 128, "iedge_data"),
    ("output", 1, "lvl_valid"), ("input", 1, "lvl_ready"), ("output", 1, "lvl_first"), ("output", 1, "lvl_last"),
    ("output", 64, "lvl_data"),
    ("output", 1, "rec_valid"), ("input", 1, "rec_ready"), ("output", 1, "rec_last"), ("output", 128, "rec_data"),
    ("input", 1, "hclk"), ("input", 1, "hresetn"), ("input", 1, "hsel"), ("input", 12, "haddr"),
    ("input", 2, "htrans"), ("input", 1, "hwrite"), ("input", 3, "hsize"), ("input", 32, "hwdata"),
    ("input", 1, "hready"), ("output", 1, "hreadyout"), ("output", 1, "hresp"), ("output", 32, "hrdata"),
]


def netlist(case):
    lines = ["module imr(" + ", ".join(name for _, _, name in PORTS) + ");"]
    for direction, width, name in PORTS:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += [
        "  wire low, high;",
        "  wire core_released, core_in_reset, core_rst_n;",
        "  wire fabric_released, fabric_in_reset, fabric_rst_n;",
        "  wire ready_qn, ready_q, valid_qn, valid_q, valid_d, resp_qn, resp_q;",
        "  TIELOx1_ASAP7_75t_R tie_low (.L(low));",
        "  TIEHIx1_ASAP7_75t_R tie_high (.H(high));",
    ]

    # reset synchronizers
    for domain, clock, pin in (("core", "clk", "rst_n"), ("fabric", "hclk", "hresetn")):
        lines += [
            f"  DFFASRHQNx1_ASAP7_75t_R {domain}_stage1 (.CLK({clock}), .D(low), .RESETN(high), .SETN({pin}), .QN({domain}_released));",
            f"  DFFASRHQNx1_ASAP7_75t_R {domain}_stage2 (.CLK({clock}), .D({domain}_released), .RESETN({pin}), .SETN(high), .QN({domain}_in_reset));",
            f"  INVx1_ASAP7_75t_R {domain}_release (.A({domain}_in_reset), .Y({domain}_rst_n));",
        ]

    # ready, high one cycle after the synchronized reset ends
    lines += [
        "  SDFHx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(ready_qn));",
        "  INVx1_ASAP7_75t_R ready_invert (.A(ready_qn), .Y(ready_q));",
    ]
    if case == "early_ready":
        lines.append("  AND2x2_ASAP7_75t_L ready_gate (.A(high), .B(ready_qn), .Y(src_ready));")
    else:
        lines.append("  AND2x2_ASAP7_75t_L ready_gate (.A(core_rst_n), .B(ready_q), .Y(src_ready));")

    # valid, which the no_reset case holds from its unknown start
    valid_reset = "high" if case == "no_reset" else "core_rst_n"
    lines += [
        f"  AND2x2_ASAP7_75t_R valid_hold (.A({valid_reset}), .B(valid_q), .Y(valid_d));",
        "  SDFHx1_ASAP7_75t_SL valid_flop (.CLK(clk), .D(valid_d), .SE(scan_en), .SI(scan_in[1]), .QN(valid_qn));",
        "  INVx1_ASAP7_75t_R valid_invert (.A(valid_qn), .Y(valid_q));",
        "  AND2x2_ASAP7_75t_R valid_gate (.A(core_rst_n), .B(valid_q), .Y(lvl_valid));",
    ]

    # fabric response
    lines += [
        "  SDFHx1_ASAP7_75t_R resp_flop (.CLK(hclk), .D(low), .SE(scan_en), .SI(scan_in[16]), .QN(resp_qn));",
        "  INVx1_ASAP7_75t_R resp_invert (.A(resp_qn), .Y(resp_q));",
        "  AND2x2_ASAP7_75t_R resp_gate (.A(fabric_rst_n), .B(resp_q), .Y(hresp));",
        "  BUFx2_ASAP7_75t_R hreadyout_buffer (.A(high), .Y(hreadyout));",
    ]
    for name in ("iedge_ready", "lvl_first", "lvl_last", "rec_valid", "rec_last"):
        lines.append(f"  BUFx2_ASAP7_75t_R {name}_buffer (.A(low), .Y({name}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit("usage: tiny_imr.py {" + ",".join(CASES) + "} FOLDER")
    os.makedirs(sys.argv[2], exist_ok=True)
    with open(os.path.join(sys.argv[2], "netlist.v"), "w") as out:
        out.write(netlist(sys.argv[1]))
