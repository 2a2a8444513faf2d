#!/usr/bin/env python3
"""Remap of the ECO's fan-in cones onto the spare cell types.

cone: writes the cones of patch.tsv as a Verilog module of assignments, with
      the liberty functions of their cells, and a restricted liberty that
      holds the spare logic types only.
read: reads the remapped module back and writes remap.tsv (the patch's
      format, with the cones' cells replaced) and the count of each type.
"""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty  # noqa: E402
from spares import SPARE_LOGIC  # noqa: E402


def read_patch(path):
    cells = {}
    pins = {}
    flops = []
    rewires = []
    header = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
            elif fields[0] == "cell" and len(fields) == 3:
                cells[fields[1]] = fields[2]
            elif fields[0] == "flop" and len(fields) == 4:
                flops.append(fields[1:])
            elif fields[0] == "pin" and len(fields) == 4:
                pins.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif fields[0] == "rewire" and len(fields) == 4:
                rewires.append(fields[1:])
            else:
                raise SystemExit(f"{path}:{number}: cannot read: {line.strip()}")
    return header, cells, pins, flops, rewires


def verilog_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise SystemExit(f"spare_remap: cannot read the function {text!r}")
    return text


def write_cone(args):
    header, cells, pins, flops, rewires = read_patch(args.patch)
    library = read_liberty(args.liberty)
    flop_names = {name for name, _, _ in flops}

    # leaves are the register and port ends of the cones, and the new flops' outputs
    leaves = {}
    outputs = {}
    nets = set()

    # Every register that the cones read drives one spare inverter beside it,
    # which alone loads the base's net, so the cones start from its output.
    def signal(end):
        if end.startswith("net:"):
            nets.add(end[4:])
            return "n_" + re.sub(r"\W", "_", end[4:])
        if end not in leaves:
            leaves[end] = f"tap_{len(leaves)}"
        return f"(~{leaves[end]})"

    assigns = []
    for name, master in sorted(cells.items()):
        cell = library.get(master)
        if cell is None or cell.kind != "comb":
            raise SystemExit(f"spare_remap: {name} is a {master}, not combinational logic of the liberty")
        connections = pins.get(name, {})
        values = {pin: signal(end) for pin, end in connections.items()
                  if cell.directions.get(pin) == "input"}
        for pin, function in cell.functions.items():
            if cell.directions.get(pin) != "output" or pin not in connections:
                continue
            expression = verilog_function(function)
            expression = re.sub(r"\b(\w+)\b", lambda m: values.get(m.group(1), m.group(1)), expression)
            known = {word for value in values.values() for word in re.findall(r"\w+", value)}
            missing = set(re.findall(r"\b[A-Za-z]\w*\b", expression)) - known
            if missing:
                raise SystemExit(f"spare_remap: {name} pins {sorted(missing)} are not connected")
            assigns.append((signal(connections[pin]), expression))

    for name, _, _ in flops:
        connections = pins.get(name, {})
        if "QN" in connections:
            leaves[f"flop:{name}:QN"] = signal(connections["QN"])
            nets.discard(connections["QN"][4:])
        outputs[f"flop:{name}:D"] = signal(connections["D"])
    for register, pin, end in rewires:
        outputs[f"rewire:{register}:{pin}"] = signal(end)

    with open(os.path.join(args.work, "cone.v"), "w") as stream:
        inputs = sorted(set(leaves.values()))
        ports = inputs + [f"out_{i}" for i in range(len(outputs))]
        stream.write(f"module cone({', '.join(ports)});\n")
        for port in inputs:
            stream.write(f"  input {port};\n")
        for index in range(len(outputs)):
            stream.write(f"  output out_{index};\n")
        driven = {net for net, _ in assigns}
        for net in sorted(nets):
            wire = "n_" + re.sub(r"\W", "_", net)
            if wire not in inputs:
                stream.write(f"  wire {wire};\n")
        for net, expression in assigns:
            stream.write(f"  assign {net} = {expression};\n")
        for index, (key, net) in enumerate(outputs.items()):
            if net not in driven and net not in inputs and not net.startswith("(~tap_"):
                raise SystemExit(f"spare_remap: {key} is fed by {net}, which no cone cell drives")
            stream.write(f"  assign out_{index} = {net};\n")
        stream.write("endmodule\n")
    with open(os.path.join(args.work, "ends.tsv"), "w") as stream:
        for end, port in leaves.items():
            if not end.startswith("flop:"):
                stream.write(f"tap\t{port}\t{end}\n")
        for end, port in leaves.items():
            if end.startswith("flop:"):
                stream.write(f"leaf\t{port}\t{end}\n")
        for index, key in enumerate(outputs):
            stream.write(f"out\tout_{index}\t{key}\n")

    # the spare logic types' cells, cut out of each liberty with its own header
    wanted = set(SPARE_LOGIC.values())
    found = set()
    written = 0
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [m.start() for m in re.finditer(r"^\s*cell\s*\(", text, flags=re.M)]
        blocks = []
        for start in starts:
            name = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", text[start:]).group(1)
            end = text.index("{", start)
            depth = 0
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            if name in wanted and name not in found:
                found.add(name)
                blocks.append(text[start:end])
        if blocks:
            with open(os.path.join(args.work, f"spares_{written}.lib"), "w") as stream:
                stream.write(text[:starts[0]] + "\n".join(blocks) + "\n}\n")
            written += 1
    if found != wanted:
        raise SystemExit(f"spare_remap: no liberty holds {sorted(wanted - found)}")
    with open(os.path.join(args.work, "cone.sdc"), "w") as stream:
        stream.write(f"create_clock -name cone -period {args.period}\n")
        stream.write(f"set_input_delay {args.period * 0.375:.0f} -clock cone [all_inputs]\n")
        stream.write(f"set_output_delay {args.period * 0.375:.0f} -clock cone [all_outputs]\n")
    print(f"spare_remap: {len(cells)} cone cells, {len(leaves)} leaves, {len(outputs)} ends")


def read_mapped(args):
    header, cells, pins, flops, rewires = read_patch(args.patch)
    ends = {}
    for line in open(os.path.join(args.work, "ends.tsv")):
        kind, port, key = line.rstrip("\n").split("\t")
        ends[port] = (kind, key)
    kinds = {master: kind for kind, master in SPARE_LOGIC.items()}
    flop_pins = {name: pins.get(name, {}) for name, _, _ in flops}

    text = open(args.mapped).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    assigns = {}
    instances = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or re.match(r"(input|output|wire)\b", statement):
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s+(\S+)\s*\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"spare_remap: cannot read {statement!r} of the remapped cones")
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", match.group(3)))
        instances.append((match.group(1), match.group(2).lstrip("\\"), connections))

    # a port that the mapper wired straight to another signal names that signal
    alias = {}
    for left, right in assigns.items():
        if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+", right):
            raise SystemExit(f"spare_remap: the remap ties {left} to a constant")
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", right):
            raise SystemExit(f"spare_remap: cannot read the assignment {left} = {right}")
        alias[left] = right

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    used_taps = {}

    def end_of(net):
        net = resolve(net)
        if net in ends and ends[net][0] == "tap":
            used_taps[net] = ends[net][1]
            return f"net:{net}"
        if net in ends and ends[net][0] == "leaf":
            key = ends[net][1]
            if key.startswith("flop:"):
                _, name, pin = key.split(":")
                return flop_pins[name][pin]
            return key
        return f"net:remap_{re.sub(r'[^0-9A-Za-z_]', '_', net)}"

    counts = Counter()
    lines = []
    for index, (master, _, connections) in enumerate(instances):
        if master not in kinds:
            raise SystemExit(f"spare_remap: the remap used {master}, which is no spare type")
        counts[kinds[master]] += 1
        name = f"remap_{index}"
        lines.append(f"cell\t{name}\t{master}")
        for pin, net in sorted(connections.items()):
            lines.append(f"pin\t{name}\t{pin}\t{end_of(net)}")
    for name, master, clock in flops:
        lines.append(f"flop\t{name}\t{master}\t{clock}")
        lines.append(f"pin\t{name}\tD\t{end_of(port_of(ends, 'flop:' + name + ':D'))}")
        lines.append(f"pin\t{name}\tQN\t{flop_pins[name]['QN']}")
    for register, pin, _ in rewires:
        lines.append(f"rewire\t{register}\t{pin}\t{end_of(port_of(ends, f'rewire:{register}:{pin}'))}")
    for port, key in sorted(used_taps.items()):
        lines.append(f"cell\t{port}\t{SPARE_LOGIC['inv']}")
        lines.append(f"pin\t{port}\tA\t{key}")
        lines.append(f"pin\t{port}\tY\tnet:{port}")
        counts["inv"] += 1
    total = len(instances) + len(used_taps)

    with open(args.output, "w") as stream:
        stream.write(f"# remapped cones: {total} cells of the spare types, {len(used_taps)} of them inverters"
                     f" beside the registers read, from {len(cells)} cells\n")
        for kind in SPARE_LOGIC:
            stream.write(f"# count\t{kind}\t{counts[kind]}\n")
        stream.write(f"# count\tflop\t{len(flops)}\n")
        for line in header:
            stream.write(line + "\n")
        stream.write("\n".join(lines) + "\n")
    print(f"spare_remap: {len(cells)} cone cells remapped to {total} cells, {len(used_taps)} of them taps: "
          + ", ".join(f"{kind} {counts[kind]}" for kind in SPARE_LOGIC) + f", flop {len(flops)}")


def port_of(ends, key):
    for port, (kind, value) in ends.items():
        if kind == "out" and value == key:
            return port
    raise SystemExit(f"spare_remap: no cone output for {key}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["cone", "read"])
    parser.add_argument("patch")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--mapped")
    parser.add_argument("--period", type=float, default=1176.0)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.step == "cone":
        write_cone(args)
    else:
        if not args.mapped or not args.output:
            parser.error("read needs --mapped and -o")
        read_mapped(args)


if __name__ == "__main__":
    main()
