#!/usr/bin/env python3
"""A tiny placed block that meets the layout targets, and copies of it that
each break one of them. Usage: tiny_block.py CASE FOLDER"""

import os
import sys

UNITS = 1000
DIE = (90.0, 60.0)
ROW_X, ROW_Y, ROW_SITES, ROW_COUNT = 2.052, 2.16, 1591, 206
KEEPOUT = (29.0, 23.0, 43.0, 37.0)
MACRO_BOX = (2.052, 5.0, 2.052 + 16.72, 5.0 + 42.0)


def good():
    block = {"die": DIE, "components": [], "pins": [], "nets": {}, "special": [], "routes": [], "config": "M7", "blockage": KEEPOUT}
    add = block["components"].append

    # scan flops: chain c holds flops 2c and 2c + 1
    for index in range(36):
        add([f"flop_{index}", "SDFHx1_ASAP7_75t_R", 50.0 + (index % 12) * 1.62, 5.13 + (index // 12) * 0.54, "N"])
    add(["gate_0", "ICGx1_ASAP7_75t_R", 50.0, 8.1, "N"])
    add(["enable_buffer_0", "BUFx2_ASAP7_75t_R", 48.0, 8.1, "N"])
    add(["enable_buffer_1", "BUFx2_ASAP7_75t_R", 48.0, 8.64, "N"])
    add(["sram_0", "fakeram_256x64", MACRO_BOX[0], MACRO_BOX[1], "FN"])

    # area cells, placed around the macro and the keep-out
    area = sum(0.3645 for _ in range(36)) + 16.72 * 42.0
    core = (ROW_SITES * 0.054) * (ROW_COUNT * 0.27)
    count = 0
    for row in range(ROW_COUNT):
        y = ROW_Y + row * 0.27
        x = 20.0
        while x + 1.62 < 88.0 and area < 0.54 * core:
            box = (x, y, x + 1.62, y + 0.27)
            clear = all(box[2] <= k[0] or box[0] >= k[2] or box[3] <= k[1] or box[1] >= k[3] for k in (KEEPOUT, (47.0, 4.0, 72.0, 10.0)))
            if clear:
                add([f"area_{count}", "BUFx24_ASAP7_75t_R", x, y, "N"])
                area += 1.62 * 0.27
                count += 1
            x += 1.62 + 0.54

    nets = block["nets"]
    nets["clk"] = [("PIN", "clk"), ("gate_0", "CLK")] + [(f"flop_{i}", "CLK") for i in range(8, 32)]
    nets["gated_clk"] = [("gate_0", "GCLK")] + [(f"flop_{i}", "CLK") for i in range(8)]
    nets["hclk"] = [("PIN", "hclk")] + [(f"flop_{i}", "CLK") for i in range(32, 36)]
    nets["scan_en"] = [("PIN", "scan_en"), ("enable_buffer_0", "A"), ("enable_buffer_1", "A"), ("gate_0", "SE")]
    nets["scan_en_0"] = [("enable_buffer_0", "Y")] + [(f"flop_{i}", "SE") for i in range(18)]
    nets["scan_en_1"] = [("enable_buffer_1", "Y")] + [(f"flop_{i}", "SE") for i in range(18, 36)]
    for chain in range(18):
        first, last = 2 * chain, 2 * chain + 1
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (f"flop_{first}", "SI")]
        nets[f"q_{first}"] = [(f"flop_{first}", "QN"), (f"flop_{last}", "SI")]
        nets[f"q_{last}"] = [(f"flop_{last}", "QN"), ("PIN", f"scan_out[{chain}]")]
    # a synchronizer's first stage in the middle of chain 16
    nets["q_0"].append(("flop_32", "D"))

    pins = block["pins"]
    for name, x, y in [("src_valid", 0, 20), ("src_data[0]", 0, 21), ("lvl_valid", 90, 20), ("rec_data[3]", 90, 22),
                       ("iedge_valid", 60, 60), ("hclk", 30, 60), ("hresetn", 31, 60), ("haddr[2]", 32, 60),
                       ("clk", 45, 0), ("rst_n", 46, 0), ("scan_en", 47, 0), ("test_mode", 48, 0)]:
        pins.append([name, x, y])
    for chain in range(18):
        pins.append([f"scan_in[{chain}]", 50 + chain, 0])
        pins.append([f"scan_out[{chain}]", 50.5 + chain, 0])

    # rails stop at the keep-out, straps above M4 may cross it
    block["special"] = [
        ("M1", 0.018, (ROW_X, 30.0), (KEEPOUT[0] - 0.5, 30.0)),
        ("M1", 0.018, (KEEPOUT[2] + 0.5, 30.0), (88.0, 30.0)),
        ("M5", 0.544, (36.0, 2.0), (36.0, 58.0)),
    ]
    block["routes"] = [("q_2", [("M2", (50.0, 5.2), (60.0, 5.2)), ("M3", (60.0, 5.2), (60.0, 20.0))])]
    return block


def write(block, folder):
    os.makedirs(folder, exist_ok=True)
    def at(value):
        return str(round(value * UNITS))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN imr ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {at(block['die'][0])} {at(block['die'][1])} ) ;"]
    for row in range(ROW_COUNT):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {at(ROW_X)} {at(ROW_Y + row * 0.27)} {'FS' if row % 2 else 'N'} DO {ROW_SITES} BY 1 STEP 54 0 ;")
    if block["blockage"]:
        box = " ".join(f"( {at(block['blockage'][i])} {at(block['blockage'][i + 1])} )" for i in (0, 2))
        lines += ["BLOCKAGES 2 ;", f"- LAYER M1 RECT {box} ;", f"- PLACEMENT RECT {box} ;", "END BLOCKAGES"]
    lines.append(f"COMPONENTS {len(block['components'])} ;")
    for name, master, x, y, orient in block["components"]:
        lines.append(f"- {name} {master} + PLACED ( {at(x)} {at(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(block['pins'])} ;")
    outputs = ("lvl_valid", "rec_data[3]", "scan_out")
    for name, x, y in block["pins"]:
        direction = "OUTPUT" if name.startswith(outputs) else "INPUT"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {at(x)} {at(y)} ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 1 ;")
    special = "- VDD ( * VDD ) + USE POWER"
    for index, (layer, width, start, end) in enumerate(block["special"]):
        special += f"\n  {'+ ROUTED' if index == 0 else 'NEW'} {layer} {at(width)} ( {at(start[0])} {at(start[1])} ) ( {at(end[0])} {at(end[1])} )"
    lines.append(special + " ;")
    lines.append("END SPECIALNETS")
    routes = dict(block["routes"])
    lines.append(f"NETS {len(block['nets'])} ;")
    for name, terminals in block["nets"].items():
        text = f"- {name} " + " ".join(f"( {inst} {pin} )" if inst != "PIN" else f"( PIN {pin} )" for inst, pin in terminals)
        for index, (layer, start, end) in enumerate(routes.get(name, [])):
            text += f"\n  {'+ ROUTED' if index == 0 else 'NEW'} {layer} ( {at(start[0])} {at(start[1])} ) ( {at(end[0])} {at(end[1])} )"
        lines.append(text + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(folder, "block.def"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "config.mk"), "w") as out:
        out.write(f"export MAX_ROUTING_LAYER = {block['config']}\n")

    chains = block.get("chains")
    if chains is None:
        chains = []
        for chain in range(18):
            domain = "clk" if chain < 16 else "hclk"
            chains.append([chain, domain, 2, f"flop_{2 * chain}", f"flop_{2 * chain + 1}"])
    with open(os.path.join(folder, "scan_chains.tsv"), "w") as out:
        out.write("chain\tdomain\tlength\tfirst\tlast\n")
        for row in chains:
            out.write("\t".join(str(value) for value in row) + "\n")


def move(block, name, x, y, orient=None):
    for component in block["components"]:
        if component[0] == name:
            component[2], component[3] = x, y
            if orient:
                component[4] = orient


def replace_terminal(block, net, old, new):
    block["nets"][net] = [new if terminal == old else terminal for terminal in block["nets"][net]]


def unbuffered_enable(block):
    nets = block["nets"]
    nets["scan_en"] = [("PIN", "scan_en"), ("gate_0", "SE")] + [(f"flop_{i}", "SE") for i in range(36)]
    for index in range(36, 110):
        block["components"].append([f"flop_{index}", "SDFHx1_ASAP7_75t_R", 50.0 + (index % 12) * 1.62, 5.13 + (index // 12) * 0.54, "N"])
        nets["scan_en"].append((f"flop_{index}", "SE"))
    del nets["scan_en_0"], nets["scan_en_1"]


def unbalanced(block):
    block["components"].append(["flop_36", "SDFHx1_ASAP7_75t_R", 70.0, 5.13, "N"])
    block["components"].append(["flop_37", "SDFHx1_ASAP7_75t_R", 70.0, 5.67, "N"])
    nets = block["nets"]
    nets["clk"] += [("flop_36", "CLK"), ("flop_37", "CLK")]
    nets["scan_en_0"] += [("flop_36", "SE"), ("flop_37", "SE")]
    nets["q_1"] = [("flop_1", "QN"), ("flop_36", "SI")]
    nets["q_36"] = [("flop_36", "QN"), ("flop_37", "SI")]
    nets["q_37"] = [("flop_37", "QN"), ("PIN", "scan_out[0]")]
    block["chains"] = [[c, "clk" if c < 16 else "hclk", 4 if c == 0 else 2, f"flop_{2 * c}", "flop_37" if c == 0 else f"flop_{2 * c + 1}"] for c in range(18)]


def report_mismatch(block):
    block["chains"] = [[c, "clk" if c < 16 else "hclk", 5 if c == 3 else 2, f"flop_{2 * c}", f"flop_{2 * c + 1}"] for c in range(18)]


def ends_on_first_stage(block):
    block["nets"]["q_0"].remove(("flop_32", "D"))
    block["nets"]["q_0"].append(("flop_33", "D"))


CASES = {
    "good": lambda block: None,
    "utilization_low": lambda block: block.update(components=[c for c in block["components"] if not c[0].startswith("area_")]),
    "die_not_3_2": lambda block: block.update(die=(90.0, 62.0)),
    "cell_in_keepout": lambda block: move(block, "area_0", 35.0, 30.0),
    "rail_in_keepout": lambda block: block["special"].append(("M1", 0.018, (ROW_X, 30.27), (88.0, 30.27))),
    "m3_in_keepout": lambda block: block["routes"].append(("q_4", [("M3", (36.0, 10.0), (36.0, 40.0))])),
    "keepout_missing": lambda block: block.update(blockage=None),
    "keepout_moved": lambda block: block.update(blockage=(KEEPOUT[0] + 2.0, KEEPOUT[1], KEEPOUT[2] + 2.0, KEEPOUT[3])),
    "pin_wrong_side": lambda block: block["pins"].__setitem__(0, ["src_valid", 90, 30]),
    "pin_without_rule": lambda block: block["pins"].append(["spare_in", 0, 40]),
    "macro_rotated": lambda block: move(block, "sram_0", MACRO_BOX[0], MACRO_BOX[1], "E"),
    "macro_pins_to_edge": lambda block: move(block, "sram_0", MACRO_BOX[0], MACRO_BOX[1], "N"),
    "signal_above_m7": lambda block: block["routes"].append(("q_6", [("M8", (60.0, 40.0), (70.0, 40.0))])),
    "config_layer": lambda block: block.update(config="M8"),
    "chain_broken": lambda block: replace_terminal(block, "q_2", ("flop_3", "SI"), ("flop_3", "D")),
    "chain_crosses_domain": lambda block: (block["nets"]["clk"].remove(("flop_9", "CLK")), block["nets"]["hclk"].append(("flop_9", "CLK"))),
    "chain_unbalanced": unbalanced,
    "chain_report_mismatch": report_mismatch,
    "chain_ends_on_first_stage": ends_on_first_stage,
    "scan_enable_unbuffered": unbuffered_enable,
}


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit(f"usage: tiny_block.py {{{','.join(CASES)}}} FOLDER")
    block = good()
    CASES[sys.argv[1]](block)
    write(block, sys.argv[2])
