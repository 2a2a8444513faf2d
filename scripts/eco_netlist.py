#!/usr/bin/env python3
"""The ECO revision's synthesized netlist as its layout is built: the base
revision's synthesized netlist, with each changed pin driven by its cone from the
synthesis of the patched RTL, the new registers added and the dead gates swept."""

import argparse
import re
import sys
from collections import defaultdict

from eco_patch import Model, Netlist, leaf_values, pin_bits, read_liberty

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_patch(path):
    header = None
    changed = []
    flops = []
    cells = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# changed pins"):
                header = tuple(int(n) for n in re.findall(r"\d+", line))
            elif fields[0] == "# changed" and len(fields) == 3:
                changed.append((fields[1], fields[2]))
            elif fields[0] == "flop" and len(fields) == 4:
                flops.append(fields[1])
            elif fields[0] == "cell" and len(fields) == 3:
                cells.append((fields[1], fields[2]))
            elif fields[0] in ("pin", "rewire") and len(fields) == 4:
                continue
            else:
                raise SystemExit(f"{path}:{number}: cannot read: {line.strip()}")
    if header is None or len(header) != 3:
        raise SystemExit(f"{path}: no count line")
    if header[0] != len(changed) or header[1] != len(flops):
        raise SystemExit(f"{path}: the count line disagrees with the changed pins or new registers")
    return header, changed, flops, cells


def cone_of(revision, library, roots):
    instances = revision.netlist.instances
    cone = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        driver = revision.driver.get(net)
        if driver is None or driver[0] == "PORT" or revision.kinds[driver[0]] != "comb" or driver[0] in cone:
            continue
        cone.add(driver[0])
        master, connections = instances[driver[0]]
        for pin, direction in library[master].directions.items():
            if direction == "input" and pin in connections:
                stack += connections[pin]
    return cone


def spell(net, buses):
    if net == "const0":
        return "1'b0"
    if net == "const1":
        return "1'b1"
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in buses:
        return f"{spell_name(match.group(1))}[{match.group(2)}]"
    return spell_name(net)


def spell_name(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base revision's synthesized netlist")
    parser.add_argument("revision", help="the synthesized netlist of the patched RTL")
    parser.add_argument("patch", help="the patch that the layout ECO applies")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Model(Netlist(args.base), library)
    revision = Model(Netlist(args.revision), library)
    (_, _, cone_count), changed, new_registers, patch_cells = read_patch(args.patch)
    base_instances = base.netlist.instances
    revision_instances = revision.netlist.instances

    # the cones, as the patch was drawn
    roots = [revision.points[point] for point in changed]
    for name in new_registers:
        if name not in revision_instances or name in base_instances:
            raise SystemExit(f"new register {name} is not new in the revision's netlist")
        master, connections = revision_instances[name]
        cell = library[master]
        for pin, nets in connections.items():
            if cell.directions.get(pin) == "input" and pin not in cell.clocks:
                roots += nets
    cone = sorted(cone_of(revision, library, roots))
    if len(cone) != cone_count:
        raise SystemExit(f"{len(cone)} cells in the cones, the patch has {cone_count}")
    cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(cone)}
    for name, master in patch_cells:
        if name.startswith(f"{args.prefix}_") and name[len(args.prefix) + 1:].isdigit():
            if revision_instances[cone[int(name[len(args.prefix) + 1:])]][0] != master:
                raise SystemExit(f"patch cell {name} ({master}) is not the revision's cone cell")
    taken = set(base_instances)
    clash = [n for n in cell_names.values() if n in taken]
    if clash:
        raise SystemExit(f"cell names already in the base netlist: {', '.join(clash[:5])}")

    # base connections that the new logic reads or that are rewired
    connections = {name: {pin: list(nets) for pin, nets in conns.items()} for name, (_, conns) in base_instances.items()}
    base_nets = set(base.driver) | {n for conns in connections.values() for nets in conns.values() for n in nets}
    net_names = {}

    def new_net(key):
        if key not in net_names:
            name = f"{args.prefix}_net_{len(net_names)}"
            if name in base_nets:
                raise SystemExit(f"net name {name} is already in the base netlist")
            net_names[key] = name
        return net_names[key]

    def mapped(net):
        if net in ("const0", "const1"):
            return net
        driver = revision.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net} in the revision's cones")
        name, pin = driver
        if name == "PORT":
            return pin
        if name in cell_names or name in new_registers:
            return new_net(net)
        if name not in base_instances:
            raise SystemExit(f"{name} drives a cone in the revision but is not in the base netlist")
        if base_instances[name][0] != revision_instances[name][0] and revision.kinds[name] != "flop":
            raise SystemExit(f"{name} is {revision_instances[name][0]} in the revision and {base_instances[name][0]} in the base")
        bits = dict(pin_bits_of(connections[name]))
        if pin not in bits:
            if "[" in pin:
                raise SystemExit(f"bus pin {name}/{pin} is unconnected in the base")
            bits[pin] = new_net((name, pin))
            connections[name][pin] = [bits[pin]]
        return bits[pin]

    def pin_bits_of(conns):
        for pin, nets in conns.items():
            yield from pin_bits(pin, nets)

    # new cells
    added = []
    for name in new_registers + cone:
        master, conns = revision_instances[name]
        pins = {}
        for pin, nets in conns.items():
            if len(nets) != 1:
                raise SystemExit(f"bus pin {name}/{pin} in the revision's cones")
            pins[pin] = mapped(nets[0])
        added.append((master, cell_names.get(name, name), pins))

    # rewired pins, and the base gates that they leave unread
    old_nets = []
    for name, pin in changed:
        if name == "PORT" or "[" in pin:
            raise SystemExit(f"changed pin {name}/{pin} is a port or a bus bit")
        if name not in connections or pin not in connections[name]:
            raise SystemExit(f"changed pin {name}/{pin} is not connected in the base")
        old_nets += connections[name][pin]
        connections[name][pin] = [mapped(revision.points[(name, pin)])]

    readers = defaultdict(int)
    for name, conns in connections.items():
        cell = library[base_instances[name][0]]
        for pin, nets in conns.items():
            if cell.directions.get(pin) != "output":
                for net in nets:
                    readers[net] += 1
    for _, _, pins in added:
        for net in pins.values():
            readers[net] += 1
    for port in base.netlist.outputs:
        readers[port] += 1
    removed = set()
    stack = list(old_nets)
    while stack:
        net = stack.pop()
        driver = base.driver.get(net)
        if readers[net] or driver is None or driver[0] == "PORT" or driver[0] in removed or base.kinds[driver[0]] != "comb":
            continue
        name = driver[0]
        cell = library[base_instances[name][0]]
        outputs = [n for p, nets in connections[name].items() if cell.directions.get(p) == "output" for n in nets]
        if any(readers[n] for n in outputs):
            continue
        removed.add(name)
        for pin, nets in connections[name].items():
            if cell.directions.get(pin) != "output":
                for input_net in nets:
                    readers[input_net] -= 1
                    stack.append(input_net)

    # the netlist: the base text with rewired and removed cells, then the new cells
    buses = base.netlist.buses
    rewired = defaultdict(list)
    for name, pin in changed:
        rewired[name].append(pin)
    for name in connections:
        for pin in connections[name]:
            if pin not in base_instances[name][1]:
                rewired[name].append(pin)
    text = open(args.base).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    body = []
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and words[0] not in ("module", "input", "output", "wire", "assign", "endmodule"):
            name = words[1][1:] if words[1].startswith("\\") else words[1]
            if name in removed:
                continue
            for pin in rewired.get(name, []):
                net = spell(connections[name][pin][0], buses)
                pattern = re.compile(r"\.%s\s*\([^()]*\)" % re.escape(pin))
                if pattern.search(statement):
                    statement, count = pattern.subn(lambda _: f".{pin}({net})", statement)
                    if count != 1:
                        raise SystemExit(f"pin {name}/{pin} appears {count} times")
                else:
                    end = statement.rstrip()
                    if not end.endswith(")"):
                        raise SystemExit(f"cannot add pin {name}/{pin}")
                    statement = end[:-1].rstrip() + f",\n    .{pin}({net})\n  )"
        body.append(statement)
    if body.pop().strip() != "endmodule":
        raise SystemExit(f"{args.base}: does not end with endmodule")
    first_wire = next(i for i, statement in enumerate(body)
                      if statement.split() and statement.split()[0] not in ("module", "input", "output"))
    body[first_wire:first_wire] = [f"\n  wire {spell_name(net)}" for net in net_names.values()]
    lines = [";".join(body) + ";"]
    for master, name, pins in added:
        joined = ",\n".join(f"    .{pin}({spell(net, buses)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {spell_name(name)} (\n{joined}\n  );")
    lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # the written netlist computes what the revision's does at every shared pin
    merged = Model(Netlist(args.output), library)
    shared = sorted(set(merged.points) & set(revision.points))
    missing = sorted(set(revision.points) ^ set(merged.points))
    if missing:
        raise SystemExit(f"compare points in one netlist only: {', '.join(str(p) for p in missing[:5])}")
    differing = set()
    for round_index in range(args.rounds):
        values_of, mask = leaf_values(args.width, round_index)
        merged_values = merged.simulate(values_of, mask)
        revision_values = revision.simulate(values_of, mask)
        for point in shared:
            if merged_values.get(merged.points[point], 0) != revision_values.get(revision.points[point], 0):
                differing.add(point)
    if differing:
        raise SystemExit(f"the written netlist differs at {', '.join(f'{n}/{p}' for n, p in sorted(differing)[:5])}")
    print(f"eco_netlist: {len(changed)} pins rewired, {len(new_registers)} registers and {len(cone)} cone cells added, "
          f"{len(removed)} dead cells removed, {len(merged.netlist.instances)} cells")
    print(f"eco_netlist: {len(shared)} pins equal to the revision's over {args.rounds * args.width} patterns")


if __name__ == "__main__":
    sys.exit(main())
