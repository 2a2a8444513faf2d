#!/usr/bin/env python3
"""Spare cell stage: adds the pool of flow/spare_pool.tsv to the synthesized
netlist. Spares come in groups that share one TIELO cell, their outputs stay
open, and the spare flops hang on the sequencer's clock gate."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty  # noqa: E402

SPARE_LOGIC = {
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "xnor2": "XNOR2x1_ASAP7_75t_L",
}
TIE_CELL = "TIELOx1_ASAP7_75t_L"
GROUP_SIZE = 6
FLOP_CLOCK_GATE = "u_mb_ctrl.u_cg.u_icg"


def read_pool(path):
    pool = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise SystemExit(f"{path}:{number}: expected kind, cell, need and pool")
        kind, cell, need, count = fields[0], fields[1], int(fields[2]), int(fields[3])
        if count < 2 * need:
            raise SystemExit(f"{path}:{number}: {kind} holds {count}, under twice the need of {need}")
        pool.append((kind, cell, need, count))
    return pool


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def gate_output(text, instance):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise SystemExit(f"spares: no instance {instance} in the netlist")
    pin = re.search(r"\.GCLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))
    if not pin:
        raise SystemExit(f"spares: {instance} has no GCLK connection")
    return pin.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("pool")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    kinds = "|".join(["tie", "dff", "hold"] + list(SPARE_LOGIC))
    if re.search(rf"\bspare_({kinds})_\d+\b", text):
        raise SystemExit(f"spares: {args.netlist} already holds spare names")
    library = read_liberty(args.liberty)
    pool = read_pool(args.pool)
    clock = gate_output(text, FLOP_CLOCK_GATE)

    # cells in turn from each kind, so every group holds a mix
    queues = []
    for kind, cell, _, count in pool:
        if cell not in library:
            raise SystemExit(f"spares: no liberty holds {cell}")
        queues.append([(kind, cell, index) for index in range(count)])
    logic = [q for q in queues if q and q[0][0] != "flop"]
    flops = [entry for q in queues if q and q[0][0] == "flop" for entry in q]
    order = []
    while any(logic):
        for queue in logic:
            if queue:
                order.append(queue.pop(0))
    groups = [order[i:i + GROUP_SIZE] for i in range(0, len(order), GROUP_SIZE)]
    groups += [flops[i:i + GROUP_SIZE] for i in range(0, len(flops), GROUP_SIZE)]

    wires = []
    cells = []
    for number, group in enumerate(groups):
        tie_net = f"spare_tie_{number}_lo"
        wires.append(tie_net)
        cells.append(f"  {TIE_CELL} spare_tie_{number} (\n    .L({tie_net})\n  );")
        for kind, cell, index in group:
            name = f"spare_{'dff' if kind == 'flop' else kind}_{index}"
            pins = library[cell].directions
            outputs = [p for p, d in pins.items() if d == "output"]
            inputs = [p for p, d in pins.items() if d == "input"]
            connections = []
            for pin in outputs:
                wires.append(f"{name}_{pin.lower()}")
                connections.append(f".{pin}({name}_{pin.lower()})")
            for pin in inputs:
                connections.append(f".{pin}({clock if pin in library[cell].clocks else tie_net})")
            cells.append(f"  {cell} {name} (\n    " + ",\n    ".join(connections) + "\n  );")

    end = text.rindex("endmodule")
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    declared = list(re.finditer(r"^[ \t]*(input|output|wire)\b[^;]*;[ \t]*\n", text, flags=re.M))
    if not declared:
        raise SystemExit(f"spares: {args.netlist} declares no port or wire")
    cut = declared[-1].end()
    text = text[:cut] + declarations + text[cut:end] + "\n".join(cells) + "\n" + text[end:]
    with open(args.output, "w") as stream:
        stream.write(text)
    total = sum(count for _, _, _, count in pool)
    print(f"spares: {total} spare cells in {len(groups)} groups, each group on one {TIE_CELL}; "
          f"flops on {clock}, the output of {FLOP_CLOCK_GATE}")


if __name__ == "__main__":
    main()
