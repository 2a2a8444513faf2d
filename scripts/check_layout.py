#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and
scan targets of the specification."""

import argparse
import glob
import math
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

PIN_SIDES = [
    ("west", r"src_.*"),
    ("east", r"(lvl|rec)_.*"),
    ("north", r"iedge_.*|hsel|haddr.*|htrans.*|hwrite|hsize.*|hwdata.*|hready|hreadyout|hresp|hrdata.*|hclk|hresetn"),
    ("south", r"clk|rst_n|scan_en|test_mode|scan_.*"),
]
CHAIN_PLAN = {"clk": range(0, 16), "hclk": range(16, 18)}
# the synchronizer wrapper's first register
FIRST_STAGE_NAME = re.compile(r"(^|\.)meta(\\?\[|\$|$)")
AHB_PORT_PATTERN = re.compile(r"^([^\[]*)")


class Lef:
    def __init__(self, paths):
        self.sites = {}
        self.macros = {}
        self.routing_layers = []
        self.layer_width = {}
        self.via_layers = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        block = None
        name = None
        pin = None
        rect_layer = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                block, name = key, key
                continue
            if block is None:
                if key in ("LAYER", "SITE", "MACRO", "VIA") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "MACRO":
                        self.macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    if key == "VIA":
                        self.via_layers[name] = set()
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = name = None
                continue
            if block == "LAYER":
                if key == "TYPE" and words[1] == "ROUTING" and name not in self.routing_layers:
                    self.routing_layers.append(name)
                elif key == "WIDTH":
                    self.layer_width[name] = float(words[1])
            elif block == "SITE" and key == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
            elif block == "VIA" and key == "LAYER":
                self.via_layers[name].add(words[1])
            elif block == "MACRO":
                macro = self.macros[name]
                if pin is None:
                    if key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "CLASS":
                        macro["class"] = " ".join(w for w in words[1:] if w != ";")
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                else:
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif key == "USE":
                        macro["pins"][pin]["use"] = words[1]
                    elif key == "LAYER":
                        rect_layer = words[1]
                    elif key == "RECT":
                        macro["pins"][pin]["rects"].append((rect_layer, [float(w) for w in words[1:5]]))

    def layer_index(self, layer):
        return self.routing_layers.index(layer) if layer in self.routing_layers else -1


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.signal_shapes = []
        self.vias = {}
        self.placement_blockages = []
        section = None
        statement = []
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "UNITS":
                    self.units = float(words[3])
                elif key == "DIEAREA":
                    points = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                    xs, ys = points[0::2], points[1::2]
                    self.die = [min(xs) / self.units, min(ys) / self.units, max(xs) / self.units, max(ys) / self.units]
                elif key == "ROW":
                    self.rows.append(words)
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
                    section = key
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";" or line.rstrip().endswith(";"):
                self.take(section, statement)
                statement = []

    def take(self, section, words):
        if words[0] != "-":
            return
        name = words[1]
        if section == "BLOCKAGES":
            if name == "PLACEMENT" and "RECT" in words:
                values = [float(w) / self.units for w in words[words.index("RECT") :] if re.match(r"^-?\d+$", w)]
                self.placement_blockages.append([min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])])
        elif section == "COMPONENTS":
            master = words[2]
            status, x, y, orient = None, 0.0, 0.0, "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                    status = word
                    x, y = float(words[i + 2]) / self.units, float(words[i + 3]) / self.units
                    orient = words[i + 5]
            self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        elif section == "PINS":
            pin = {"net": None, "x": None, "y": None, "use": "SIGNAL", "direction": None, "special": "SPECIAL" in words}
            for i, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                    pin["x"], pin["y"] = float(words[i + 2]) / self.units, float(words[i + 3]) / self.units
            self.pins[name] = pin
        elif section == "VIAS":
            layers = set(words[i + 1] for i, w in enumerate(words) if w in ("RECT", "POLYGON"))
            for i, word in enumerate(words):
                if word == "LAYERS":
                    layers |= set(words[i + 1 : i + 4])
            self.vias[name] = layers
        elif section in ("NETS", "SPECIALNETS"):
            if section == "NETS":
                terminals = []
                i = 2
                while i < len(words) and words[i] == "(":
                    terminals.append((words[i + 1], words[i + 2]))
                    i += 4
                self.nets[name] = terminals
            self.routing(name, words, section == "SPECIALNETS")

    def routing(self, net, words, special):
        """Collect each wire, patch and via as (layer or via, box in um)."""
        shapes = self.special_shapes if special else self.signal_shapes
        i = 0
        layer = None
        width = 0.0
        last = None
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layer = words[i + 1]
                i += 2
                if special and i < len(words) and re.match(r"^\d+$", words[i]):
                    width = float(words[i]) / self.units
                    i += 1
                else:
                    width = self.lef.layer_width.get(layer, 0.0)
                last = None
                continue
            if word == "+" and i + 1 < len(words) and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
                continue
            if word in ("RECT", "POLYGON") and i + 1 < len(words) and words[i + 1] == "(" and last:
                values = []
                j = i + 1
                while j < len(words) and words[j] in ("(", ")") or (j < len(words) and re.match(r"^-?\d+$", words[j])):
                    if words[j] not in ("(", ")"):
                        values.append(float(words[j]) / self.units)
                    j += 1
                if len(values) >= 4:
                    shapes.append((layer, net, [last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]]))
                i = j
                continue
            if word == "RECT" and i + 1 < len(words) and words[i + 1] not in ("(",):
                # a special net's + RECT LAYER ( x y ) ( x y )
                rect_layer = words[i + 1]
                values = [float(w) / self.units for w in words[i + 2 : i + 10] if re.match(r"^-?\d+$", w)]
                if len(values) >= 4:
                    shapes.append((rect_layer, net, [min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])]))
                i += 2
                continue
            if word == "(" and layer is not None:
                j = words.index(")", i)
                values = words[i + 1 : j]
                x = last[0] if values[0] == "*" else float(values[0]) / self.units
                y = last[1] if values[1] == "*" else float(values[1]) / self.units
                if last is not None and (x, y) != last:
                    half = width / 2.0
                    shapes.append((layer, net, [min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half]))
                last = (x, y)
                i = j + 1
                continue
            if last is not None and layer is not None and word not in ("+", ";", ")", "VIRTUAL") and not re.match(r"^-?\d+$", word):
                if word in self.vias or word in self.lef.via_layers:
                    layers = self.vias.get(word) or self.lef.via_layers.get(word, set())
                    for via_layer in layers:
                        if via_layer in self.lef.routing_layers:
                            shapes.append((via_layer, net, [last[0] - 0.02, last[1] - 0.02, last[0] + 0.02, last[1] + 0.02]))
            i += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, figure):
        self.failures += not passed
        print(f"{'pass' if passed else 'FAIL'}  {name:<22} {figure}")


def trace_scan(design, lef, report, chains_path, args):
    masters = lef.macros
    pin_net = {}
    net_terminals = design.nets
    for net, terminals in net_terminals.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if (design.pins.get(pin) or {}).get("direction") == "OUTPUT" else "OUTPUT"
        master = masters.get(design.components.get(inst, {}).get("master"), {})
        return master.get("pins", {}).get(pin, {}).get("direction", "INPUT")

    def signal_pins(inst, wanted):
        master = masters[design.components[inst]["master"]]
        return [p for p, d in master["pins"].items() if d["direction"] == wanted and d["use"] not in ("POWER", "GROUND")]

    def driver(net):
        for inst, pin in net_terminals.get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def is_flop(inst):
        return "QN" in masters[design.components[inst]["master"]]["pins"] or "Q" in masters[design.components[inst]["master"]]["pins"]

    def passes_through(inst):
        if inst == "PIN" or is_flop(inst):
            return False
        return len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1

    domain_cache = {}

    def domain_of_net(net):
        seen = 0
        start = net
        while net is not None and seen < 64:
            if net in domain_cache:
                return domain_cache[net]
            source = driver(net)
            if source is None:
                break
            inst, pin = source
            if inst == "PIN":
                domain_cache[start] = pin
                return pin
            pins = masters[design.components[inst]["master"]]["pins"]
            if "GCLK" in pins:
                net = pin_net.get((inst, "CLK"))
            elif passes_through(inst):
                net = pin_net.get((inst, signal_pins(inst, "INPUT")[0]))
            else:
                break
            seen += 1
        domain_cache[start] = None
        return None

    scan_flops = [n for n, c in design.components.items() if c["master"].startswith("SDFH")]
    flop_domain = {n: domain_of_net(pin_net.get((n, "CLK"))) for n in scan_flops}

    def first_stage(inst):
        if FIRST_STAGE_NAME.search(inst):
            return True
        nets = [pin_net.get((inst, "D"))]
        for _ in range(6):
            nets = nets[:256]
            following = []
            for net in nets:
                source = driver(net) if net else None
                if source is None or source[0] == "PIN":
                    continue
                name = source[0]
                if name in flop_domain:
                    if flop_domain[name] != flop_domain[inst]:
                        return True
                    continue
                if is_flop(name) or "CLK" in masters[design.components[name]["master"]]["pins"]:
                    continue
                following += [pin_net.get((name, p)) for p in signal_pins(name, "INPUT")]
            nets = following
        return False

    def next_in_chain(net, chain):
        """The scan inputs and scan outputs reached from a net through buffers."""
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in net_terminals.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                    elif pin == "SI":
                        found.append((inst, pin))
                    elif direction(inst, pin) == "INPUT" and passes_through(inst):
                        output = pin_net.get((inst, signal_pins(inst, "OUTPUT")[0]))
                        if output:
                            following.append(output)
            frontier = following
            if not frontier:
                break
        return found

    traced = {}
    problems = []
    for chain in sorted(set(i for r in CHAIN_PLAN.values() for i in r)):
        port = f"scan_in[{chain}]"
        if port not in design.pins or not design.pins[port]["net"]:
            problems.append(f"{port} is not connected")
            continue
        net = design.pins[port]["net"]
        members = []
        ended = False
        while len(members) <= len(scan_flops):
            found = next_in_chain(net, chain)
            if len(found) != 1:
                problems.append(f"chain {chain} branches or stops after {len(members)} flops ({len(found)} successors)")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                ended = True
                break
            members.append(inst)
            net = pin_net.get((inst, "QN"))
        if ended:
            traced[chain] = members

    for problem in problems[:5]:
        print(f"      {problem}")
    report.check("chains traced", not problems, f"{len(traced)} chains from scan_in to scan_out")

    # domains, balance and chain ends
    crossing = [c for c, m in traced.items() if len(set(flop_domain[f] for f in m)) != 1]
    report.check("chain domains", not crossing and bool(traced), f"chains crossing domains: {crossing or 'none'}")
    in_chains = sum(len(m) for m in traced.values())
    report.check("flops on chains", in_chains == len(scan_flops), f"{in_chains} of {len(scan_flops)} scan flops")
    for domain, numbers in CHAIN_PLAN.items():
        lengths = [len(traced[c]) for c in numbers if c in traced]
        wrong = [c for c in numbers if c in traced and flop_domain[traced[c][0]] != domain]
        spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
        report.check(
            f"chains on {domain}",
            len(lengths) == len(numbers) and not wrong and spread <= args.balance / 100.0,
            f"{len(lengths)} of {len(numbers)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)} ({100 * spread:.1f}%), misplaced {wrong or 'none'}",
        )
    ends = [c for c, m in traced.items() if m and first_stage(m[-1])]
    report.check("chain ends", not ends, f"chains ending on a first synchronizer stage: {ends or 'none'}")

    # the chain report must describe the chains that are there
    if not chains_path or not os.path.exists(chains_path):
        report.check("chain report", False, f"no chain report at {chains_path}")
    else:
        rows = {}
        with open(chains_path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            for line in stream:
                if line.strip():
                    row = dict(zip(header, line.rstrip("\n").split("\t")))
                    rows[int(row["chain"])] = row
        differ = []
        for chain, members in traced.items():
            row = rows.get(chain)
            if not row or int(row["length"]) != len(members) or row["domain"] != flop_domain[members[0]] or row["first"] != members[0] or row["last"] != members[-1]:
                differ.append(chain)
        extra = sorted(set(rows) - set(traced))
        report.check("chain report", not differ and not extra and bool(rows), f"{len(rows)} chains listed, differing {differ or 'none'}, not in layout {extra or 'none'}")

    # scan enable must reach every scan flop through a buffer tree
    enable_net = (design.pins.get("scan_en") or {}).get("net")
    frontier = [enable_net] if enable_net else []
    reached = 0
    largest = 0
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            loads = [(i, p) for i, p in net_terminals.get(net, []) if i != "PIN" and direction(i, p) == "INPUT"]
            largest = max(largest, len(loads))
            for inst, pin in loads:
                if pin == "SE" and inst in flop_domain:
                    reached += 1
                elif passes_through(inst):
                    following.append(pin_net.get((inst, signal_pins(inst, "OUTPUT")[0])))
        frontier = [n for n in following if n]
    report.check(
        "scan_en tree",
        enable_net is not None and reached == len(scan_flops) and largest <= args.max_enable_fanout,
        f"{reached} of {len(scan_flops)} SE pins reached, largest fanout {largest} (limit {args.max_enable_fanout})",
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", required=True, help="the flow's settings (make syntax)")
    parser.add_argument("--chains", help="chain report of the stitching step")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the kit's are read)")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=3.0, help="points of utilization")
    parser.add_argument("--keepout", type=float, default=14.0)
    parser.add_argument("--keepout-x", type=float, default=0.40, help="fraction of the die width")
    parser.add_argument("--keepout-y", type=float, default=0.50, help="fraction of the die height")
    parser.add_argument("--keepout-top", default="M4")
    parser.add_argument("--keepout-snap", type=float, default=0.5, help="um off the exact centre")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--balance", type=float, default=5.0, help="percent")
    parser.add_argument("--channel", type=float, default=10.0, help="room in front of macro pins, um")
    parser.add_argument("--max-enable-fanout", type=int, default=100, help="loads on any net of the scan_en tree")
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(PLATFORM, "lef/*.lef"))) + args.lef
    if not os.path.exists(args.def_file):
        print(f"FAIL  no DEF at {args.def_file}")
        return 1
    lef = Lef(lef_files)
    design = Def(args.def_file, lef)
    report = Report()

    unknown = sorted(set(c["master"] for c in design.components.values()) - set(lef.macros))
    if unknown or design.die is None:
        report.check("masters", False, f"no LEF for {unknown[:5]}")
        return 1

    # die shape
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("die 3:2", abs(width / height - args.aspect) <= 0.01 * args.aspect, f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f}")

    # utilization over the core, with macros and taps counted
    row_boxes = []
    for row in design.rows:
        site_width, site_height = lef.sites[row[2]]
        x, y = float(row[3]) / design.units, float(row[4]) / design.units
        count_x, count_y = int(row[7]), int(row[9])
        step_x = float(row[11]) / design.units if len(row) > 11 else site_width
        row_boxes.append([x, y, x + max(count_x * step_x, site_width), y + max(count_y, 1) * site_height])
    if row_boxes:
        core = [min(b[0] for b in row_boxes), min(b[1] for b in row_boxes), max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for component in design.components.values():
            macro = lef.macros[component["master"]]
            if "SPACER" in macro["class"]:
                continue
            used += macro["size"][0] * macro["size"][1]
        utilization = 100.0 * used / core_area
        report.check("utilization", abs(utilization - args.utilization) <= args.tolerance, f"{utilization:.1f}% of a {core_area:.0f} um2 core (target {args.utilization:g} +- {args.tolerance:g})")
    else:
        report.check("utilization", False, "no rows in the DEF")

    # keep-out: a placement blockage where the specification puts it, with
    # no cell and no shape up to M4 inside; the blockage may sit off the
    # exact centre by the placement grid
    centre_x = die[0] + args.keepout_x * width
    centre_y = die[1] + args.keepout_y * height
    half = args.keepout / 2.0
    keepout = [centre_x - half, centre_y - half, centre_x + half, centre_y + half]
    matching = [
        b for b in design.placement_blockages
        if b[2] - b[0] >= args.keepout - 1e-3 and b[3] - b[1] >= args.keepout - 1e-3
        and abs((b[0] + b[2]) / 2.0 - centre_x) <= args.keepout_snap and abs((b[1] + b[3]) / 2.0 - centre_y) <= args.keepout_snap
    ]
    report.check("keep-out blockage", bool(matching), f"{len(matching)} placement blockages of {args.keepout:g} um within {args.keepout_snap:g} um of ({centre_x:.2f}, {centre_y:.2f})")
    if matching:
        keepout = matching[0]
    inside = [n for n, c in design.components.items() if c["status"] and overlaps(component_box(c, lef), keepout)]
    report.check("keep-out cells", not inside, f"{len(inside)} cells inside ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}){': ' + inside[0] if inside else ''}")
    top_index = lef.layer_index(args.keepout_top)
    wires = [s for s in design.special_shapes + design.signal_shapes if 0 <= lef.layer_index(s[0]) <= top_index and overlaps(s[2], keepout)]
    report.check("keep-out wires", not wires, f"{len(wires)} shapes on M1 to {args.keepout_top} inside{': ' + wires[0][1] + ' on ' + wires[0][0] if wires else ''}")

    # pin sides
    wrong_side = []
    no_rule = []
    for name, pin in design.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        base = AHB_PORT_PATTERN.match(name).group(1)
        rule = next((s for s, pattern in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if rule is None:
            no_rule.append(name)
        elif rule != side:
            wrong_side.append(f"{name} on {side}")
    report.check("pin sides", not wrong_side and not no_rule, f"{len(wrong_side)} on the wrong edge, {len(no_rule)} without a rule{': ' + (wrong_side + no_rule)[0] if wrong_side or no_rule else ''}")

    # macros: upright or flipped, pin edge facing logic or a channel
    macros = {n: c for n, c in design.components.items() if lef.macros[c["master"]]["class"].startswith("BLOCK")}
    rotated = [n for n, c in macros.items() if c["orient"] in ("E", "W", "FE", "FW")]
    report.check("macro orientation", not rotated, f"{len(macros)} macros, {len(rotated)} turned by 90 degrees")
    blocked = []
    for name, component in macros.items():
        if name in rotated:
            continue
        master = lef.macros[component["master"]]
        size_x = master["size"][0]
        xs = [r[1][0] for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
        xs += [r[1][2] for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
        if not xs:
            continue
        pins_left = (min(xs) + max(xs)) / 2.0 < size_x / 2.0
        mirrored = component["orient"] in ("FN", "S")
        facing = "west" if pins_left != mirrored else "east"
        box = component_box(component, lef)
        edge = box[0] if facing == "west" else box[2]
        room = (edge - core[0]) if facing == "west" else (core[2] - edge)
        for other_name, other in macros.items():
            if other_name == name:
                continue
            other_box = component_box(other, lef)
            if other_box[1] < box[3] and box[1] < other_box[3]:
                gap = edge - other_box[2] if facing == "west" else other_box[0] - edge
                if gap >= -1e-6:
                    room = min(room, gap)
        if room < args.channel:
            blocked.append(f"{name} faces {facing} with {room:.1f} um")
    report.check("macro pin edges", not blocked, f"{len(blocked)} with less than {args.channel:g} um before their pins{': ' + blocked[0] if blocked else ''}")

    # routing layers, in the layout and in the settings
    top = lef.layer_index(args.top_layer)
    high = [s for s in design.signal_shapes if lef.layer_index(s[0]) > top]
    report.check("signal layers", not high, f"{len(high)} signal shapes above {args.top_layer}{': ' + high[0][1] + ' on ' + high[0][0] if high else ''}")
    config = read_config(args.config) if os.path.exists(args.config) else {}
    report.check("MAX_ROUTING_LAYER", config.get("MAX_ROUTING_LAYER") == args.top_layer, f"{config.get('MAX_ROUTING_LAYER', 'not set')} in {args.config}")

    trace_scan(design, lef, report, args.chains, args)

    print(f"check_layout: {report.failures} checks failed" if report.failures else "check_layout: all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
