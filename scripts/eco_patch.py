#!/usr/bin/env python3
"""Cells and connections that take the base revision's layout to the ECO
revision's synthesized netlist."""

import argparse
import gzip
import re
import zlib
from collections import defaultdict
from random import Random


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = set()
        self.kind = "comb"


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in stream:
                match = cell_pattern.match(line)
                if match and cell is None:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = pin_pattern.match(line)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                        if match.group(1) == "bus":
                            cell.buses.add(pin)
                    elif pin is not None:
                        stripped = line.strip()
                        if stripped.startswith("direction"):
                            cell.directions[pin] = stripped.split(":")[1].strip(" ;")
                        elif stripped.startswith("function") and pin_depth == depth - 1:
                            cell.functions[pin] = stripped.split('"')[1]
                        elif re.match(r"clock\s*:\s*true", stripped):
                            cell.clocks.add(pin)
                    if re.match(r"^\s*(ff|ff_bank)\s*\(", line):
                        cell.kind = "flop"
                    elif re.match(r"^\s*latch\s*\(", line) and cell.kind == "comb":
                        cell.kind = "latch"
                    elif re.match(r"^\s*clock_gating_integrated_cell", line):
                        cell.kind = "gate"
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    if cell.kind == "comb":
                        outputs = [p for p, d in cell.directions.items() if d == "output"]
                        if not outputs or any(p not in cell.functions for p in outputs) or cell.buses:
                            cell.kind = "macro"
                    cell = None
    return cells


def compile_function(text, inputs):
    """Liberty boolean function as a Python expression over the input values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        elif token in inputs:
            result = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v, mask: ({expression}) & mask")


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]|(\S)")


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, high, low, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif high is not None:
            yield ("range", (int(high), int(low) if low is not None else None))
        else:
            yield ("punct", other)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    number = int(re.sub("[xXzZ]", "0", digits), base)
    return ["const1" if (number >> i) & 1 else "const0" for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = list(tokenize(statement))
            if not tokens:
                continue
            head = tokens[0][1]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "wire"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                raise SystemExit(f"{path}: assignments are not supported")
            else:
                self.instance(tokens)

    def bits(self, name, selection=None):
        if selection is not None:
            high, low = selection
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def declare(self, kind, tokens):
        selection = None
        for token_kind, value in tokens:
            if token_kind == "range":
                selection = value
            elif token_kind == "name":
                if selection is not None:
                    self.buses[value] = selection
                bits = self.bits(value)
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits

    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "name":
                if index + 1 < len(tokens) and tokens[index + 1][0] == "range":
                    bits += self.bits(value, tokens[index + 1][1])
                    index += 1
                else:
                    bits += self.bits(value)
            elif kind == "number":
                bits += constant_bits(value)
            index += 1
        return bits

    def instance(self, tokens):
        master = tokens[0][1]
        name = tokens[1][1]
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ("punct", "."):
                pin = tokens[index + 1][1]
                depth = 0
                start = index + 3
                index += 2
                while True:
                    kind, value = tokens[index]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                connections[pin] = self.expression(tokens[start:index])
            index += 1
        self.instances[name] = (master, connections)


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]


class Model:
    """A netlist's combinational logic between named boundaries."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.leaves = {}
        self.points = {}
        self.clock_sources = {}
        self.kinds = {}
        missing = set()
        for name, (master, connections) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                missing.add(master)
                continue
            self.kinds[name] = cell.kind
            for pin, nets in connections.items():
                direction = cell.directions.get(pin, "input")
                for bit_pin, net in pin_bits(pin, nets):
                    if direction == "output":
                        self.driver[net] = (name, bit_pin)
        if missing:
            raise SystemExit(f"{netlist.path}: no Liberty for {', '.join(sorted(missing))}")
        for port in netlist.inputs:
            self.driver[port] = ("PORT", port)

        # boundaries: what the two netlists share by name
        for net, (name, pin) in self.driver.items():
            if name == "PORT":
                self.leaves[net] = ("port", pin)
                continue
            kind = self.kinds[name]
            if kind in ("flop", "latch"):
                self.leaves[net] = ("register", name, pin)
            elif kind != "comb":
                self.leaves[net] = (kind, name, pin)
        for name, (master, connections) in netlist.instances.items():
            cell = library[master]
            if cell.kind == "comb":
                continue
            for pin, nets in connections.items():
                if cell.directions.get(pin) != "input":
                    continue
                for bit_pin, net in pin_bits(pin, nets):
                    if pin in cell.clocks:
                        self.clock_sources[(name, bit_pin)] = self.source(net)
                    else:
                        self.points[(name, bit_pin)] = net
        for port in netlist.outputs:
            self.points[("PORT", port)] = port

        # combinational cells in order
        self.order = []
        pending = {}
        waiting = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            cell = library[master]
            if cell.kind != "comb":
                continue
            inputs = [p for p, d in cell.directions.items() if d == "input"]
            count = 0
            for pin in inputs:
                for net in connections.get(pin, []):
                    source = self.driver.get(net)
                    if source and source[0] != "PORT" and self.kinds.get(source[0]) == "comb":
                        waiting[source[0]].append(name)
                        count += 1
            pending[name] = count
        ready = [n for n, c in pending.items() if c == 0]
        while ready:
            name = ready.pop()
            self.order.append(name)
            for follower in waiting[name]:
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(self.order) != len(pending):
            raise SystemExit(f"{netlist.path}: combinational loop through {len(pending) - len(self.order)} cells")
        self.functions = {}
        for name in self.order:
            master, connections = netlist.instances[name]
            cell = library[master]
            if master not in self.functions:
                inputs = sorted(p for p, d in cell.directions.items() if d == "input")
                self.functions[master] = (inputs, {p: compile_function(f, inputs) for p, f in cell.functions.items()
                                                   if cell.directions.get(p) == "output"})

    def source(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        return f"{name}/{pin}" if name != "PORT" else f"port {pin}"

    def simulate(self, values_of, mask):
        values = {"const0": 0, "const1": mask}
        for net, key in self.leaves.items():
            values[net] = values_of(key)
        instances = self.netlist.instances
        for name in self.order:
            master, connections = instances[name]
            inputs, outputs = self.functions[master]
            v = [values.get(connections[p][0], 0) if p in connections else 0 for p in inputs]
            for pin, function in outputs.items():
                if pin in connections:
                    values[connections[pin][0]] = function(v, mask)
        return values


def leaf_values(width, round_index):
    mask = (1 << width) - 1
    cache = {}

    def word(random, bias):
        if bias == 0:
            return random.getrandbits(width)
        value = random.getrandbits(width)
        for _ in range(abs(bias)):
            value &= random.getrandbits(width)
        return value if bias > 0 else ~value & mask

    # The bits of one word share a bias, so that a whole bus can be all zeros or all ones.
    biases = {}

    def values_of(key):
        state = key[:2] if key[0] == "register" else key
        if state not in cache:
            group = re.sub(r"\[\d+\](\$\w+)?$", "", state[1])
            if group not in biases:
                biases[group] = Random(zlib.crc32(repr((group, round_index)).encode())).choice((0, 0, 1, -1, 3, -3, 7, -7))
            random = Random(zlib.crc32(repr((state, round_index)).encode()))
            cache[state] = word(random, biases[group])
        value = cache[state]
        if key[0] == "register" and key[2].startswith("QN"):
            return ~value & mask
        return value

    return values_of, mask


# patch

def scan_master(master):
    match = re.match(r"^DFFHQ(N?)x\d+_ASAP7_75t_(\w+)$", master)
    if not match:
        return None, None
    return f"SDFHx1_ASAP7_75t_{match.group(2)}", match.group(1) == "N"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base revision's synthesized netlist")
    parser.add_argument("revision", help="the ECO revision's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Model(Netlist(args.base), library)
    revision = Model(Netlist(args.revision), library)

    # Both netlists run on the same random values at the register outputs, input
    # ports and macro outputs, which match by name. A pin is changed when its
    # values differ in any pattern, so a change that no pattern reaches is missed
    # here and left to the equivalence check of the ECO layout.
    shared = sorted(set(base.points) & set(revision.points))
    differing = set()
    for round_index in range(args.rounds):
        values_of, mask = leaf_values(args.width, round_index)
        base_values = base.simulate(values_of, mask)
        revision_values = revision.simulate(values_of, mask)
        for point in shared:
            if point in differing:
                continue
            if base_values.get(base.points[point], 0) != revision_values.get(revision.points[point], 0):
                differing.add(point)
    for point, source in revision.clock_sources.items():
        if point in base.clock_sources and base.clock_sources[point] != source:
            differing.add(point)

    base_instances = base.netlist.instances
    revision_instances = revision.netlist.instances
    new_registers = sorted(n for n, k in revision.kinds.items()
                           if k in ("flop", "latch", "gate", "macro") and n not in base_instances)

    # a pin that reads a new register changes too, however rarely simulation shows it
    reading = {net for net, key in revision.leaves.items() if key[0] == "register" and key[1] in new_registers}
    for name in revision.order:
        master, connections = revision_instances[name]
        inputs, outputs = revision.functions[master]
        if any(connections.get(pin, [None])[0] in reading for pin in inputs):
            reading.update(connections[pin][0] for pin in outputs if pin in connections)
    differing.update(point for point in shared if revision.points[point] in reading)
    gone = sorted(n for n, k in base.kinds.items()
                  if k in ("flop", "latch", "gate", "macro") and n not in revision_instances)
    if gone:
        raise SystemExit(f"registers or macros that the revision drops: {', '.join(gone[:10])}")
    if any(point[0] == "PORT" for point in differing):
        raise SystemExit("output ports change: " + ", ".join(p[1] for p in sorted(differing) if p[0] == "PORT"))
    unsupported = [n for n in new_registers if revision.kinds[n] != "flop" or not scan_master(revision_instances[n][0])[0]]
    if unsupported:
        raise SystemExit(f"new cells that are no plain flops: {', '.join(unsupported)}")

    # fan-in cones of the changed pins and of the new registers
    roots = sorted(differing)
    for name in new_registers:
        master, connections = revision_instances[name]
        cell = library[master]
        for pin, nets in connections.items():
            if cell.directions.get(pin) == "input" and pin not in cell.clocks:
                roots.append((name, pin))
    cone = []
    seen = set()
    stack = [revision.points[root] for root in roots]
    while stack:
        net = stack.pop()
        driver = revision.driver.get(net)
        if driver is None or driver[0] == "PORT" or revision.kinds[driver[0]] != "comb" or driver[0] in seen:
            continue
        seen.add(driver[0])
        cone.append(driver[0])
        master, connections = revision_instances[driver[0]]
        for pin, direction in library[master].directions.items():
            if direction == "input" and pin in connections:
                stack += connections[pin]

    # names in the layout
    cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(cone))}
    net_names = {}

    def reference(net):
        if net in ("const0", "const1"):
            return f"tie:{net[-1]}"
        driver = revision.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net} in a cone")
        name, pin = driver
        if name == "PORT":
            return f"port:{pin}"
        if name in cell_names or name in new_registers:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"net:{net_names[net]}"
        kind = revision.kinds[name]
        if kind in ("flop", "latch"):
            return f"register:{name}:{pin}"
        return f"{kind}:{name}:{pin}"

    lines = []
    for name in new_registers:
        master, connections = revision_instances[name]
        flop_master, has_qn = scan_master(master)
        clock_pin = next(iter(library[master].clocks))
        clock = revision.driver.get(connections[clock_pin][0])
        if clock is None:
            raise SystemExit(f"new register {name} has no clock")
        clock_source = f"port:{clock[1]}" if clock[0] == "PORT" else f"{revision.kinds[clock[0]]}:{clock[0]}:{clock[1]}"
        lines.append(f"flop\t{name}\t{flop_master}\t{clock_source}")
        lines.append(f"pin\t{name}\tD\t{reference(connections['D'][0])}")
        output_pin = "QN" if has_qn else "Q"
        if output_pin in connections:
            output = reference(connections[output_pin][0])
            if has_qn:
                lines.append(f"pin\t{name}\tQN\t{output}")
            else:
                inverter = f"{args.prefix}_{name}_q_inv"
                vt = flop_master.rsplit("_", 1)[1]
                flop_output = f"{args.prefix}_net_{len(net_names)}"
                net_names[f"{name}/QN"] = flop_output
                lines.append(f"cell\t{inverter}\tINVx1_ASAP7_75t_{vt}")
                lines.append(f"pin\t{name}\tQN\tnet:{flop_output}")
                lines.append(f"pin\t{inverter}\tA\tnet:{flop_output}")
                lines.append(f"pin\t{inverter}\tY\t{output}")
    for name in sorted(cone):
        master, connections = revision_instances[name]
        lines.append(f"cell\t{cell_names[name]}\t{master}")
        for pin, nets in sorted(connections.items()):
            if pin in library[master].directions:
                lines.append(f"pin\t{cell_names[name]}\t{pin}\t{reference(nets[0])}")
    for name, pin in sorted(differing):
        if (name, pin) in revision.clock_sources:
            raise SystemExit(f"the clock of {name} changes, which the ECO does not cover")
        lines.append(f"rewire\t{name}\t{pin}\t{reference(revision.points[(name, pin)])}")

    with open(args.output, "w") as stream:
        stream.write(f"# changed pins {len(differing)}, new registers {len(new_registers)}, cone cells {len(cone)}\n")
        for name, pin in sorted(differing):
            stream.write(f"# changed\t{name}\t{pin}\n")
        stream.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(shared)} pins compared over {args.rounds * args.width} patterns")
    print(f"eco_patch: {len(differing)} changed pins, {len(new_registers)} new registers, {len(cone)} cells in their cones")
    for name, pin in sorted(differing):
        print(f"eco_patch: changed {name}/{pin}")
    for name in new_registers:
        print(f"eco_patch: new {name}")


if __name__ == "__main__":
    main()
