#!/usr/bin/env python3
"""Maps the remapped ECO cones onto free spares of the routed base, nearest
first and then moved or swapped while the cones' wire length falls, and
writes the ECO revision's netlist: the base netlist with those spares
wired in and the changed registers' D pins moved onto them."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import FLOP_CLOCK_GATE, SPARE_LOGIC  # noqa: E402

TAP_WEIGHT = 10
TAP_LIMIT = 10
TAP_BUFFER_REACH = 3
# A path whose nets add up to less wire is left as the moves placed it. The
# first changes of both grades stay under it (at most 167 um), so that their
# netlists come out unchanged.
PATH_LIMIT = 200
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)$")


def read_remap(path):
    cells = {}
    pins = defaultdict(dict)
    flops = []
    rewires = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) == 3:
            cells[fields[1]] = fields[2]
        elif fields[0] == "flop" and len(fields) == 4:
            if fields[3] != f"gate:{FLOP_CLOCK_GATE}:GCLK":
                raise SystemExit(f"{path}:{number}: {fields[1]} is clocked by {fields[3]}, "
                                 f"the spare flops by {FLOP_CLOCK_GATE}")
            flops.append(fields[1])
        elif fields[0] == "pin" and len(fields) == 4:
            pins[fields[1]][fields[2]] = fields[3]
        elif fields[0] == "rewire" and len(fields) == 4:
            rewires.append((fields[1], fields[2], fields[3]))
        else:
            raise SystemExit(f"{path}:{number}: cannot read: {line.strip()}")
    return cells, pins, flops, rewires


def read_def(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         entry, flags=re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS line")
    return places, int(units.group(1))


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.blocks = {}
        for match in re.finditer(r"^  (\w+) (\\\S+ |\w+) \((.*?)\n  \);", self.text, flags=re.S | re.M):
            name = match.group(2).strip().lstrip("\\")
            self.blocks[name] = match

    def pins(self, name):
        if name not in self.blocks:
            raise SystemExit(f"eco_spares: no instance {name} in the netlist")
        body = self.blocks[name].group(3)
        return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))

    def master(self, name):
        return self.blocks[name].group(1)

    def rewrite(self, changes):
        pieces = []
        last = 0
        for name in sorted(changes, key=lambda n: self.blocks[n].start()):
            match = self.blocks[name]
            body = match.group(3)
            for pin, net in changes[name].items():
                text = f"{net} " if net.startswith("\\") else net
                body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda _: f".{pin}({text})", body)
                if count != 1:
                    raise SystemExit(f"eco_spares: {name} has no pin {pin}")
            pieces.append(self.text[last:match.start(3)])
            pieces.append(body)
            last = match.end(3)
        pieces.append(self.text[last:])
        return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the base netlist with its spares")
    parser.add_argument("remap", help="remap.tsv of the cones")
    parser.add_argument("layout", help="the routed base's DEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spare-patch", required=True)
    parser.add_argument("--register-map", required=True)
    args = parser.parse_args()

    cells, pins, flops, rewires = read_remap(args.remap)
    netlist = Netlist(args.netlist)
    places, dbu = read_def(args.layout)

    # free spares by type, with their places
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE_NAME.match(name)
        if match and match.group(1) != "tie":
            if name not in netlist.blocks:
                raise SystemExit(f"eco_spares: spare {name} is in the layout but not in the netlist")
            scan_swapped = master.startswith("SDFH") and netlist.master(name).startswith("DFFHQN")
            if master != netlist.master(name) and not scan_swapped:
                raise SystemExit(f"eco_spares: spare {name} is a {master} in the layout, "
                                 f"a {netlist.master(name)} in the netlist")
            # a spare that an earlier change wired in is no longer free
            inputs = [net for pin, net in netlist.pins(name).items() if pin not in ("Y", "QN", "CLK")]
            if all(re.fullmatch(r"spare_tie_\d+_lo", net) for net in inputs):
                free[netlist.master(name)].append((name, x, y))

    def place_of_reference(reference):
        kind, _, rest = reference.partition(":")
        if kind == "register":
            instance = rest.rsplit(":", 1)[0]
            if instance not in places:
                raise SystemExit(f"eco_spares: no register {instance} in the layout")
            return places[instance][1:]
        return None

    # ideal places: the mean of each cell's fixed ends and of the other new cells
    members = defaultdict(set)
    fixed = defaultdict(list)
    nodes = list(cells) + list(flops)
    for name in nodes:
        for pin, reference in pins[name].items():
            point = place_of_reference(reference)
            if point:
                fixed[name] += [point] * TAP_WEIGHT
            else:
                members[reference].add(name)
    for register, pin, reference in rewires:
        if register not in places:
            raise SystemExit(f"eco_spares: no register {register} in the layout")
        for name in sorted(members.get(reference, ())):
            fixed[name].append(places[register][1:])
    points = [p for name in nodes for p in fixed[name]]
    if not points:
        raise SystemExit("eco_spares: the cones touch nothing in the layout")
    middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position = {name: middle for name in nodes}
    for _ in range(40):
        for name in nodes:
            around = list(fixed[name])
            for pin, reference in pins[name].items():
                around += [position[other] for other in sorted(members.get(reference, ())) if other != name]
            if around:
                position[name] = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))

    # the deepest cells choose first, each the nearest free spare of its type
    depth = {}
    drivers = {}
    for name in cells:
        for pin, reference in pins[name].items():
            if pin in ("Y",):
                drivers[reference] = name

    def depth_of(name, seen=()):
        if name in depth:
            return depth[name]
        value = 0
        for pin, reference in pins[name].items():
            if pin != "Y" and reference in drivers and drivers[reference] not in seen:
                value = max(value, 1 + depth_of(drivers[reference], seen + (name,)))
        depth[name] = value
        return value

    assigned = {}
    order = sorted(cells, key=lambda n: (-depth_of(n), n))
    flop_masters = {m for m in free if m.startswith(("DFF", "SDF"))}
    for name in order + flops:
        master = cells.get(name)
        if master is None:
            candidates = [m for m in flop_masters]
            if len(candidates) != 1:
                raise SystemExit(f"eco_spares: {len(candidates)} kinds of spare flop in the layout")
            master = candidates[0]
        if not free[master]:
            raise SystemExit(f"eco_spares: no free spare {master} left for {name}")
        x, y = position[name]
        best = min(free[master], key=lambda s: abs(s[1] - x) + abs(s[2] - y))
        free[master].remove(best)
        assigned[name] = best
    master_of = {name: cells.get(name) or netlist.master(assigned[name][0]) for name in nodes}
    wire_before, wire_after = improve(assigned, free, master_of, pins, members, rewires, places, place_of_reference)

    # A register read from afar drives only a spare beside it, a buffer or
    # two inverters, which carries the signal to the far readers.
    readers = defaultdict(list)
    for name in list(assigned):
        for pin, reference in pins[name].items():
            if reference.startswith("register:"):
                readers[reference].append((name, pin))
    inverter = SPARE_LOGIC["inv"]
    buffer = SPARE_LOGIC["buf"]
    taps = 0
    lone = 0
    for reference, ends in sorted(readers.items()):
        rx, ry = place_of_reference(reference)
        far = [(name, pin) for name, pin in ends
               if abs(assigned[name][1] - rx) + abs(assigned[name][2] - ry) > TAP_LIMIT * dbu]
        if not far:
            continue

        # A lone inverter, mostly the remap's own tap, gets no relay. The
        # moves above have already put it as near the register as the free
        # inverters allow, so a relay would only add two stages and a longer
        # register net in front of it.
        if len(ends) == 1 and cells.get(ends[0][0]) == inverter:
            lone += 1
            continue
        fx = sum(assigned[name][1] for name, _ in far) / len(far)
        fy = sum(assigned[name][2] for name, _ in far) / len(far)

        def nearest(master, x, y):
            if not free[master]:
                raise SystemExit(f"eco_spares: no free spare {master} left for the tap of {reference}")
            best = min(free[master], key=lambda s: abs(s[1] - x) + abs(s[2] - y))
            return best, abs(best[1] - x) + abs(best[2] - y)

        # The remap names its own inverters tap_N, so these take another name.
        net = f"net:relay_{taps}"
        spare, distance = nearest(buffer, rx, ry) if free[buffer] else (None, None)
        if spare and distance <= TAP_BUFFER_REACH * dbu:
            chain = [(f"relay_{taps}", buffer, spare, reference, net)]
        else:
            first, _ = nearest(inverter, rx, ry)
            free[inverter].remove(first)
            second, _ = nearest(inverter, fx, fy)
            free[inverter].append(first)
            chain = [(f"relay_{taps}_a", inverter, first, reference, f"net:relay_{taps}_a"),
                     (f"relay_{taps}_b", inverter, second, f"net:relay_{taps}_a", net)]
        for node, master, spare, source, output in chain:
            free[master].remove(spare)
            cells[node] = master
            pins[node] = {"A": source, "Y": output}
            assigned[node] = spare
        for name, pin in far:
            pins[name][pin] = net
        taps += 1

    master_of = {name: netlist.master(spare) for name, (spare, _, _) in assigned.items()}
    path_before, path_after, wire_final = straighten(assigned, free, master_of, pins, flops, rewires,
                                                     places, place_of_reference, dbu)

    # nets: a cone net takes the name of its spare driver's output net
    net_of = {}
    for name, (spare, _, _) in assigned.items():
        spare_pins = netlist.pins(spare)
        output = "QN" if name in flops else "Y"
        if output not in spare_pins:
            raise SystemExit(f"eco_spares: spare {spare} has no pin {output}")
        reference = pins[name][output]
        net_of[reference] = spare_pins[output]

    def net_for(reference):
        if reference in net_of:
            return net_of[reference]
        kind, _, rest = reference.partition(":")
        if kind == "register":
            instance, pin = rest.rsplit(":", 1)
            net = netlist.pins(instance).get(pin)
            if not net:
                raise SystemExit(f"eco_spares: {instance} has no net on {pin}")
            return net
        if kind == "port":
            return rest
        raise SystemExit(f"eco_spares: {reference} has no driver among the spares or registers")

    changes = defaultdict(dict)
    lines = []
    for name, (spare, x, y) in sorted(assigned.items(), key=lambda item: item[1][0]):
        lines.append(f"use\t{spare}\t{netlist.master(spare)}\t{x}\t{y}\t{name}")
        for pin, reference in sorted(pins[name].items()):
            if pin in ("Y", "QN"):
                continue
            net = net_for(reference)
            changes[spare][pin] = net
            lines.append(f"pin\t{spare}\t{pin}\t{reference_out(reference, net_of, assigned, pins, flops)}")
    for register, pin, reference in rewires:
        net = net_for(reference)
        changes[register][pin] = net
        lines.append(f"rewire\t{register}\t{pin}\t{reference_out(reference, net_of, assigned, pins, flops)}")

    with open(args.output, "w") as stream:
        stream.write(netlist.rewrite(changes))
    with open(args.spare_patch, "w") as stream:
        used = Counter(netlist.master(spare) for spare, _, _ in assigned.values())
        stream.write(f"# spares used {len(assigned)}\n")
        for master in sorted(set(used) | set(free)):
            stream.write(f"# type\t{master}\tused {used[master]}\tleft {len(free[master])}\n")
        stream.write("\n".join(lines) + "\n")
    with open(args.register_map, "w") as stream:
        for name in flops:
            stream.write(f"{assigned[name][0]}\t{name}\n")
    print(f"eco_spares: wire length of the cones' nets {wire_before / dbu:.0f} um nearest-first, "
          f"{wire_after / dbu:.0f} um after moves and swaps; {taps} registers read from over {TAP_LIMIT} um "
          f"drive a spare beside them, {lone} drive their lone inverter")
    print(f"eco_spares: longest path {path_before / dbu:.0f} um of wire, {path_after / dbu:.0f} um after "
          f"straightening; wire length of the cones' nets {wire_final / dbu:.0f} um in all")
    print(f"eco_spares: {len(assigned)} spares used, "
          + ", ".join(f"{m} {used[m]}" for m in sorted(used))
          + "; left " + ", ".join(f"{m} {len(free[m])}" for m in sorted(free)))


def improve(assigned, free, master_of, pins, members, rewires, places, place_of_reference):
    """Moves cells to other free spares, or swaps two cells of a type, while
    the half-perimeter wire length of the cones' nets falls."""
    nets = defaultdict(list)
    for name in assigned:
        for pin, reference in pins[name].items():
            nets[reference].append(name)
    for register, pin, reference in rewires:
        nets[reference].append(("register", register))

    def point(end):
        if isinstance(end, tuple):
            return places[end[1]][1:]
        return assigned[end][1:]

    # A tapped register's net counts many times over, because its wire loads
    # the base's own paths, where the change's paths have slack to spare.
    def length(reference, weighted=True):
        points = [point(end) for end in nets[reference]]
        fixed = place_of_reference(reference)
        if fixed:
            points.append(fixed)
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        weight = TAP_WEIGHT if fixed and weighted else 1
        return weight * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost(names):
        references = {reference for name in names for reference in pins[name].values()}
        return sum(length(reference) for reference in references)

    by_master = defaultdict(list)
    for name in assigned:
        by_master[master_of[name]].append(name)
    taps = {name: [p for p in map(place_of_reference, pins[name].values()) if p] for name in assigned}
    start = sum(length(reference, False) for reference in nets)
    for _ in range(20):
        gained = 0
        for name in sorted(assigned):
            master = master_of[name]
            before = cost([name])
            options = set()
            for x, y in [assigned[name][1:]] + taps[name]:
                options.update(sorted(free[master], key=lambda s: abs(s[1] - x) + abs(s[2] - y))[:12])
            # Options are tried in a fixed order, so that equal costs always
            # resolve alike whatever the interpreter's hash seed.
            best = None
            for option in sorted(options):
                current = assigned[name]
                assigned[name] = option
                after = cost([name])
                assigned[name] = current
                if after < before - 1 and (best is None or after < best[0]):
                    best = (after, option)
            if best:
                free[master].append(assigned[name])
                free[master].remove(best[1])
                assigned[name] = best[1]
                gained += before - best[0]
                continue
            for other in by_master[master]:
                if other == name:
                    continue
                group = [name, other]
                before = cost(group)
                assigned[name], assigned[other] = assigned[other], assigned[name]
                if cost(group) < before - 1:
                    gained += before - cost(group)
                    break
                assigned[name], assigned[other] = assigned[other], assigned[name]
        if gained == 0:
            break
    return start, sum(length(reference, False) for reference in nets)


def straighten(assigned, free, master_of, pins, flops, rewires, places, place_of_reference, dbu):
    """Moves or swaps the cells of the longest path, while it shortens, once
    the nets of a path add up to over PATH_LIMIT of wire."""
    outputs = {name: pins[name]["QN" if name in flops else "Y"] for name in assigned}
    driver = {reference: name for name, reference in outputs.items()}
    inputs = {name: sorted(reference for pin, reference in pins[name].items() if reference != outputs[name])
              for name in assigned}
    readers = defaultdict(list)
    for name in sorted(assigned):
        for reference in inputs[name]:
            readers[reference].append(name)
    ends = {reference for _, _, reference in rewires}
    ends = sorted(ends | {pins[name]["D"] for name in flops if "D" in pins[name]})
    sinks = defaultdict(list)
    for register, pin, reference in rewires:
        sinks[reference].append(places[register][1:])
    nets = sorted(set(readers) | set(ends))

    # combinational cells after their drivers; a flop starts a path
    order = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        if name not in flops:
            for reference in inputs[name]:
                if reference in driver:
                    visit(driver[reference])
        order.append(name)

    for name in sorted(assigned):
        visit(name)

    def length(reference):
        points = [assigned[name][1:] for name in readers[reference]] + sinks[reference]
        start = assigned[driver[reference]][1:] if reference in driver else place_of_reference(reference)
        if start:
            points.append(start)
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys) if points else 0

    def arrivals(wire):
        arrival = {}
        for name in order:
            arrival[name] = 0 if name in flops else max(
                [arrival.get(driver.get(reference), 0) + wire[reference] for reference in inputs[name]
                 if reference in wire] or [0])
        return arrival

    def score(wire):
        arrival = arrivals(wire)
        totals = [arrival.get(driver.get(reference), 0) + wire[reference] for reference in ends]
        return max(totals), sum(max(0, total - PATH_LIMIT * dbu) ** 2 for total in totals)

    def critical(wire):
        arrival = arrivals(wire)

        def through(reference):
            return arrival.get(driver.get(reference), 0) + wire[reference], reference

        chain = []
        reference = max(ends, key=through)
        while reference in driver and driver[reference] not in chain:
            chain.append(driver[reference])
            if driver[reference] in flops or not inputs[driver[reference]]:
                break
            reference = max((r for r in inputs[driver[reference]] if r in wire), key=through, default=None)
        return chain

    def nearest(spots, x, y):
        return sorted(spots, key=lambda spot: (abs(spot[1] - x) + abs(spot[2] - y), spot))[:8]

    wire = {reference: length(reference) for reference in nets}
    if not ends:
        return 0, 0, sum(wire.values())
    best = score(wire)
    start = best[0]
    if start <= PATH_LIMIT * dbu:
        return start, start, sum(wire.values())
    taps = {reference: max(value, TAP_LIMIT * dbu) for reference, value in wire.items()
            if reference.startswith("register:")}
    by_master = defaultdict(list)
    for name in sorted(assigned):
        by_master[master_of[name]].append(name)

    # The register nets stay as short as they are, or within TAP_LIMIT,
    # because they also load the base's own paths.
    while True:
        chosen = None
        for name in critical(wire):
            master = master_of[name]
            around = [assigned[name][1:]] + [assigned[other][1:] for other in readers[outputs[name]]]
            around += [assigned[driver[reference]][1:] for reference in inputs[name] if reference in driver]
            moves = sorted({spot for x, y in around for spot in nearest(free[master], x, y)})
            swaps = [other for other in by_master[master] if other != name]
            for other, spot in [(None, spot) for spot in moves] + [(other, None) for other in swaps]:
                current = assigned[name]
                if other:
                    assigned[name], assigned[other] = assigned[other], current
                else:
                    assigned[name] = spot
                touched = set(inputs[name]) | {outputs[name]}
                if other:
                    touched |= set(inputs[other]) | {outputs[other]}
                trial = dict(wire)
                trial.update((reference, length(reference)) for reference in touched if reference in trial)
                value = score(trial)
                if other:
                    assigned[other], assigned[name] = assigned[name], current
                else:
                    assigned[name] = current
                if value < best and (chosen is None or value < chosen[0]) and \
                        all(trial[reference] <= limit for reference, limit in taps.items()):
                    chosen = (value, name, other, spot, trial)
        if chosen is None:
            break
        best, name, other, spot, wire = chosen
        if other:
            assigned[name], assigned[other] = assigned[other], assigned[name]
        else:
            free[master_of[name]].remove(spot)
            free[master_of[name]].append(assigned[name])
            assigned[name] = spot
    return start, best[0], sum(wire.values())


def reference_out(reference, net_of, assigned, pins, flops):
    # a cone net is named by the spare that drives it, a leaf by its register
    for name, (spare, _, _) in assigned.items():
        output = "QN" if name in flops else "Y"
        if pins[name].get(output) == reference:
            return f"spare:{spare}:{output}"
    return reference


if __name__ == "__main__":
    main()
