#!/usr/bin/env python3
"""Combinational equivalence of two synthesized netlists of the block, point by
point at the inputs of their registers, clock gates and macros and at the
output ports."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
import zlib
from random import Random

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Model, Netlist, read_liberty, tokenize  # noqa: E402


class InputError(Exception):
    pass


# netlist syntax

def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group())
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


def read_bit(tokens, index):
    kind, value = tokens[index]
    if kind == "number":
        if re.search(r"[xXzZ]", value.split("'")[1]):
            raise ValueError(f"constant {value} has x or z bits")
        return index + 1
    if kind != "name":
        raise ValueError(f"unexpected {value!r}")
    if index + 1 < len(tokens) and tokens[index + 1][0] == "range":
        return index + 2
    return index + 1


def read_expression(tokens, index):
    if tokens[index] == ("punct", ")"):
        return index
    if tokens[index] != ("punct", "{"):
        return read_bit(tokens, index)
    index += 1
    while True:
        index = read_bit(tokens, index)
        if tokens[index] == ("punct", "}"):
            return index + 1
        if tokens[index] != ("punct", ","):
            raise ValueError(f"unexpected {tokens[index][1]!r} in a concatenation")
        index += 1


def check_instance(tokens):
    if len(tokens) < 4 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("punct", "("):
        raise ValueError("not a cell instance with named connections")
    index = 3
    pins = set()
    while tokens[index] != ("punct", ")"):
        if tokens[index] != ("punct", ".") or tokens[index + 1][0] != "name" or tokens[index + 2] != ("punct", "("):
            raise ValueError("connections must be named (.PIN(net))")
        pin = tokens[index + 1][1]
        if pin in pins:
            raise ValueError(f"pin {pin} connected twice")
        pins.add(pin)
        index = read_expression(tokens, index + 3)
        if tokens[index] != ("punct", ")"):
            raise ValueError(f"unexpected {tokens[index][1]!r} in the connection of {pin}")
        index += 1
        if tokens[index] == ("punct", ","):
            index += 1
        elif tokens[index] != ("punct", ")"):
            raise ValueError(f"unexpected {tokens[index][1]!r} after the connection of {pin}")
    if index != len(tokens) - 1:
        raise ValueError("text after the connections")


def check_declaration(tokens):
    index = 1
    if index < len(tokens) and tokens[index][0] == "range":
        index += 1
    while True:
        if index >= len(tokens) or tokens[index][0] != "name":
            raise ValueError("a declaration must list names")
        index += 1
        if index == len(tokens):
            return
        if tokens[index] != ("punct", ","):
            raise ValueError(f"unexpected {tokens[index][1]!r} in a declaration")
        index += 1


def check_syntax(path):
    """Refuse any statement that the netlist reader would misread or skip."""
    try:
        with open(path) as stream:
            text = strip_comments(stream.read())
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    line = 1
    state = "start"
    for statement in text.split(";"):
        first = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        try:
            tokens = list(tokenize(statement))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{first}: cannot read this statement")
        if not tokens:
            continue
        head = tokens[0][1]
        try:
            if state == "start":
                if head != "module" or len(tokens) < 2 or tokens[1][0] != "name":
                    raise ValueError("expected a module header")
                names = [value for kind, value in tokens[2:] if kind == "name"]
                if tokens[2] != ("punct", "(") or tokens[-1] != ("punct", ")") or \
                        any(t[0] not in ("name", "punct") or t[0] == "punct" and t[1] not in "(),"
                            for t in tokens[2:]) or not names:
                    raise ValueError("the module header must list its ports by name")
                state = "body"
            elif state == "end":
                raise ValueError("text after endmodule")
            elif head == "endmodule":
                if len(tokens) != 1:
                    raise ValueError("text after endmodule")
                state = "end"
            elif head in ("input", "output", "wire"):
                check_declaration(tokens)
            elif head in ("assign", "module", "reg", "supply0", "supply1", "tri", "parameter", "defparam",
                          "always", "initial", "generate", "inout"):
                raise ValueError(f"{head} statements are not supported")
            else:
                check_instance(tokens)
        except (ValueError, IndexError) as error:
            message = str(error) if isinstance(error, ValueError) else "statement ends early"
            text_head = " ".join(str(value) for _, value in tokens[:4])
            raise InputError(f"{path}:{first}: cannot read '{text_head} ...': {message}")
    if state != "end":
        raise InputError(f"{path}: no complete module (endmodule missing)")


# liberty functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]")


def parse_function(text, inputs):
    """A Liberty function as a tree of ('in', i), ('const', v), ('not', t) and
    ('and' | 'xor' | 'or', [t...]), in the grammar that compile_function
    accepts."""
    if FUNCTION_TOKEN.sub("", text).strip():
        raise ValueError(f"unknown characters in function {text!r}")
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = ("not", primary())
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token in inputs:
            result = ("in", inputs.index(token))
        else:
            raise ValueError(f"unknown name {token} in function {text!r}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


# and-inverter graph

class Graph:
    """Literals are 2 * node + complement. Node 0 is the constant, so literal 0
    is false and literal 1 is true."""

    def __init__(self):
        self.left = [-1]
        self.right = [-1]
        self.inputs = []
        self.table = {}

    def input(self):
        node = len(self.left)
        self.left.append(-1)
        self.right.append(-1)
        self.inputs.append(node)
        return 2 * node

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[key] = node
        return 2 * node

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        if a == b:
            return 0
        if a ^ 1 == b:
            return 1
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def evaluate(self, tree, literals):
        kind, value = tree
        if kind == "in":
            return literals[value]
        if kind == "const":
            return value
        if kind == "not":
            return self.evaluate(value, literals) ^ 1
        terms = [self.evaluate(term, literals) for term in value]
        result = terms[0]
        combine = {"and": self.conjoin, "or": self.disjoin, "xor": self.exclusive}[kind]
        for term in terms[1:]:
            result = combine(result, term)
        return result

    def cone(self, literals):
        """AND nodes under the literals, in creation order, which is topological."""
        marked = bytearray(len(self.left))
        for literal in literals:
            marked[literal >> 1] = 1
        left, right = self.left, self.right
        for node in range(len(self.left) - 1, 0, -1):
            if marked[node] and left[node] >= 0:
                marked[left[node] >> 1] = 1
                marked[right[node] >> 1] = 1
        return [node for node in range(1, len(self.left)) if marked[node] and left[node] >= 0]

    def simulate(self, nodes, input_values, mask):
        values = [0] * len(self.left)
        for node, value in input_values.items():
            values[node] = value
        left, right = self.left, self.right
        for node in nodes:
            a = left[node]
            b = right[node]
            x = values[a >> 1]
            if a & 1:
                x ^= mask
            y = values[b >> 1]
            if b & 1:
                y ^= mask
            values[node] = x & y
        return values

    def write_aiger(self, path, outputs):
        nodes = self.cone(outputs)
        number = {0: 0}
        for index, node in enumerate(self.inputs, 1):
            number[node] = index
        for index, node in enumerate(nodes, len(self.inputs) + 1):
            number[node] = index

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        def encode(delta, out):
            while delta >= 0x80:
                out.append(delta & 0x7F | 0x80)
                delta >>= 7
            out.append(delta)

        body = bytearray()
        for node in nodes:
            lhs = 2 * number[node]
            a = renumber(self.left[node])
            b = renumber(self.right[node])
            if a < b:
                a, b = b, a
            encode(lhs - a, body)
            encode(a - b, body)
        count = len(self.inputs) + len(nodes)
        with open(path, "wb") as stream:
            stream.write(f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(nodes)}\n".encode())
            stream.write("".join(f"{renumber(literal)}\n" for literal in outputs).encode())
            stream.write(bytes(body))
        return len(nodes)


# the two netlists on one graph

def load(path, library):
    check_syntax(path)
    try:
        model = Model(Netlist(path), library)
    except SystemExit as error:
        raise InputError(str(error.code))
    drivers = {}
    for name, (master, connections) in model.netlist.instances.items():
        cell = library[master]
        for pin, nets in connections.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise InputError(f"{path}: {name}: {master} has no pin {pin}")
            if cell.kind == "comb" and len(nets) > 1:
                raise InputError(f"{path}: {name}: pin {pin} of {master} is connected to {len(nets)} bits")
            if direction == "output":
                for net in nets:
                    if net in ("const0", "const1") or net in drivers or net in model.netlist.inputs:
                        raise InputError(f"{path}: net {net} has more than one driver ({name}/{pin})")
                    drivers[net] = name
        if cell.kind == "comb":
            for pin, direction in cell.directions.items():
                if direction == "input" and not connections.get(pin):
                    raise InputError(f"{path}: {name}: input {pin} of {master} is not connected")
    return model


def build(model, graph, library, trees, leaves, label, undriven):
    literal = {"const0": 0, "const1": 1}
    for net, key in model.leaves.items():
        if key[0] == "register":
            state = leaves.setdefault(("register", key[1]), graph.input())
            literal[net] = state ^ 1 if key[2].startswith("QN") else state
        else:
            literal[net] = leaves.setdefault(key, graph.input())

    def net_literal(net):
        if net not in literal:
            undriven.append((label, net))
            literal[net] = graph.input()
        return literal[net]

    instances = model.netlist.instances
    for name in model.order:
        master, connections = instances[name]
        if master not in trees:
            cell = library[master]
            inputs = sorted(p for p, d in cell.directions.items() if d == "input")
            try:
                trees[master] = (inputs, {pin: parse_function(text, inputs) for pin, text in cell.functions.items()
                                          if cell.directions.get(pin) == "output"})
            except ValueError as error:
                raise InputError(f"Liberty cell {master}: {error}")
        inputs, outputs = trees[master]
        values = [net_literal(connections[pin][0]) for pin in inputs]
        for pin, tree in outputs.items():
            if connections.get(pin):
                literal[connections[pin][0]] = graph.evaluate(tree, values)
    return net_literal


def point_name(point):
    name, pin = point
    return f"port {pin}" if name == "PORT" else f"{name}/{pin}"


def compare_boundaries(gold, revised):
    """Items that exist in one netlist only, or whose clocks differ."""
    problems = []
    sides = (("gold", gold, revised), ("revised", revised, gold))
    for label, model, other in sides:
        for name, kind in sorted(model.kinds.items()):
            if kind != "comb" and name not in other.kinds:
                problems.append(("only-" + label, f"{'register' if kind in ('flop', 'latch') else kind} {name}"))
        for port in sorted(set(model.netlist.inputs) - set(other.netlist.inputs)):
            problems.append(("only-" + label, f"input port {port}"))
        for point in sorted(set(model.points) - set(other.points)):
            if point[0] == "PORT" or point[0] in other.kinds:
                problems.append(("only-" + label, f"compare point {point_name(point)}"))
        for point in sorted(set(model.clock_sources) - set(other.clock_sources)):
            if point[0] in other.kinds:
                problems.append(("only-" + label, f"clock pin {point_name(point)}"))
    for name, kind in sorted(gold.kinds.items()):
        if kind != "comb" and name in revised.kinds and revised.kinds[name] != kind:
            problems.append(("kind-differs", f"{name} is a {kind} in gold and a {revised.kinds[name]} in revised"))
    clock_points = 0
    for point in sorted(set(gold.clock_sources) & set(revised.clock_sources)):
        clock_points += 1
        source, other_source = gold.clock_sources[point], revised.clock_sources[point]
        if source != other_source or source == "undriven":
            problems.append(("clock-differs", f"{point_name(point)} is clocked from {source} in gold "
                                              f"and from {other_source} in revised"))
    return problems, clock_points


# random simulation

def input_words(graph, names, width, round_index):
    mask = (1 << width) - 1
    biases = {}
    words = {}
    for node in graph.inputs:
        name = names.get(node, str(node))
        group = re.sub(r"\[\d+\](\$\w+)?", "", name)
        if group not in biases:
            seed = zlib.crc32(repr((group, round_index)).encode())
            biases[group] = Random(seed).choice((0, 0, 0, 1, -1, 2, -2, 4, -4))
        random = Random(zlib.crc32(repr((name, round_index)).encode()))
        value = random.getrandbits(width)
        bias = biases[group]
        for _ in range(abs(bias)):
            value &= random.getrandbits(width)
        words[node] = value if bias >= 0 else value ^ mask
    return words, mask


# ABC

def read_output_literals(path, count):
    with open(path, "rb") as stream:
        header = stream.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise ValueError(f"{path} is no AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        if outputs != count or latches != 0:
            raise ValueError(f"{path} has {outputs} outputs and {latches} latches, expected {count} and 0")
        for _ in range(latches):
            stream.readline()
        return [int(stream.readline()) for _ in range(outputs)]


def read_counterexample(path, inputs):
    values = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"pi(\d+)@0=([01])", line)
            if not match:
                raise ValueError(f"cannot read counterexample line {line!r}")
            values[int(match.group(1))] = int(match.group(2))
    if sorted(values) != list(range(inputs)):
        raise ValueError(f"counterexample gives {len(values)} of {inputs} inputs")
    return values


def run_abc(graph, pending, literals, work, abc, deadline, log):
    """Decide the pending points. Returns (proved, differing, undecided, note)."""
    proved, differing = set(), set()
    round_index = 0
    while pending:
        remaining = deadline - time.monotonic()
        if remaining <= 0:
            return proved, differing, set(pending), "time-out before ABC finished"
        round_index += 1
        miter = os.path.join(work, f"miter{round_index}.aig")
        reduced = os.path.join(work, f"reduced{round_index}.aig")
        counterexample = os.path.join(work, f"cex{round_index}.txt")
        for path in (reduced, counterexample):
            if os.path.exists(path):
                os.remove(path)
        order = sorted(pending)
        outputs = [literals[point] for point in order]
        size = graph.write_aiger(miter, outputs)
        script = f"&r {miter}; &put; iprove; strash; write_aiger {reduced}; write_cex -n {counterexample}"
        started = time.monotonic()
        try:
            result = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=remaining)
        except subprocess.TimeoutExpired:
            return proved, differing, set(pending), f"ABC timed out after {remaining:.0f} s"
        except OSError as error:
            return proved, differing, set(pending), f"cannot run ABC: {error}"
        log.write(f"== round {round_index}: {len(order)} points, {size} AND nodes, "
                  f"{time.monotonic() - started:.1f} s, exit {result.returncode}\n")
        log.write(result.stdout + result.stderr)
        verdicts = re.findall(r"^\s*(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", result.stdout, flags=re.M)
        if result.returncode != 0 or len(verdicts) != 1:
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            return proved, differing, set(pending), f"ABC gave no verdict (exit {result.returncode}): {' | '.join(tail)}"
        verdict = verdicts[0]
        try:
            reduced_literals = read_output_literals(reduced, len(order))
        except (OSError, ValueError) as error:
            return proved, differing, set(pending), f"cannot read ABC's reduced miter: {error}"
        # UNSATISFIABLE holds for the whole miter: no output can be 1. Otherwise
        # the outputs that ABC's reduced network leaves constant 0 are proved.
        if verdict == "UNSATISFIABLE":
            settled = set(order)
        else:
            settled = {point for point, literal in zip(order, reduced_literals) if literal == 0}
        proved |= settled
        pending = [point for point in order if point not in settled]
        if verdict == "UNDECIDED":
            return proved, differing, set(pending), "ABC left points undecided"
        if verdict == "SATISFIABLE":
            try:
                values = read_counterexample(counterexample, len(graph.inputs))
            except (OSError, ValueError) as error:
                return proved, differing, set(pending), f"cannot read ABC's counterexample: {error}"
            words = {node: values[index] for index, node in enumerate(graph.inputs)}
            simulated = graph.simulate(graph.cone(outputs), words, 1)
            found = {point for point in order if (simulated[literals[point] >> 1] ^ literals[point]) & 1}
            if found & settled:
                proved -= found
                return proved, differing, set(pending) | (found & settled), \
                    "ABC's counterexample contradicts its own proof"
            if not found:
                return proved, differing, set(pending), "ABC's counterexample makes no point differ"
            differing |= found
            pending = [point for point in pending if point not in found]
    return proved, differing, set(), ""


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gold", help="the reference netlist")
    parser.add_argument("revised", help="the netlist under check")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", help="report of every compare point")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for ABC, over all its runs")
    parser.add_argument("--rounds", type=int, default=8, help="random simulation rounds")
    parser.add_argument("--width", type=int, default=1024, help="patterns a simulation round")
    parser.add_argument("--work", help="folder that keeps the miters and ABC's log")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        for path in args.liberty:
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such Liberty file")
        try:
            library = read_liberty(args.liberty)
        except (OSError, UnicodeDecodeError, EOFError) as error:
            raise InputError(f"Liberty: {error}")
        gold = load(args.gold, library)
        revised = load(args.revised, library)

        graph = Graph()
        leaves = {}
        trees = {}
        undriven = []
        gold_literal = build(gold, graph, library, trees, leaves, "gold", undriven)
        revised_literal = build(revised, graph, library, trees, leaves, "revised", undriven)
    except InputError as error:
        print(f"netlist_equiv: {error}", file=sys.stderr)
        return 2

    problems, clock_points = compare_boundaries(gold, revised)
    shared = sorted(set(gold.points) & set(revised.points))
    literals = {}
    for point in shared:
        literals[point] = graph.exclusive(gold_literal(gold.points[point]), revised_literal(revised.points[point]))
    for label, net in sorted(set(undriven)):
        problems.append(("undriven", f"net {net} in {label} is read but has no driver"))
    names = {}
    for key, literal in leaves.items():
        names[literal >> 1] = key[1] if key[0] in ("register", "port") else f"{key[1]}/{key[2]}"
    print(f"netlist_equiv: {len(gold.netlist.instances)} and {len(revised.netlist.instances)} cells, "
          f"{len(leaves)} shared leaves, {len(graph.left) - 1 - len(graph.inputs)} AND nodes, "
          f"{len(shared)} compare points ({time.monotonic() - started:.0f} s)")

    # points that hash to the same node need no proof
    status = {}
    method = {}
    pending = []
    for point in shared:
        if literals[point] == 0:
            status[point] = "proved"
            method[point] = "structure"
        else:
            pending.append(point)

    # random simulation finds most differing points cheaply
    nodes = graph.cone([literals[point] for point in pending])
    for round_index in range(args.rounds):
        if not pending:
            break
        words, mask = input_words(graph, names, args.width, round_index)
        values = graph.simulate(nodes, words, mask)
        still = []
        for point in pending:
            literal = literals[point]
            if values[literal >> 1] ^ (mask if literal & 1 else 0):
                status[point] = "differs"
                method[point] = "simulation"
            else:
                still.append(point)
        pending = still
    print(f"netlist_equiv: {len(shared) - len(pending)} points settled by structure or simulation, "
          f"{len(pending)} go to ABC ({time.monotonic() - started:.0f} s)")

    note = ""
    if pending:
        work = args.work or tempfile.mkdtemp(prefix="netlist_equiv.")
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "abc.log"), "w") as log:
            proved, differing, undecided, note = run_abc(graph, pending, literals, work, args.abc,
                                                         time.monotonic() + args.timeout, log)
        if not args.work:
            for name in os.listdir(work):
                os.remove(os.path.join(work, name))
            os.rmdir(work)
        for point in proved:
            status[point], method[point] = "proved", "ABC"
        for point in differing:
            status[point], method[point] = "differs", "ABC"
        for point in undecided:
            status[point], method[point] = "undecided", "ABC"
        if note:
            print(f"netlist_equiv: {note}")

    counts = {key: sum(1 for value in status.values() if value == key) for key in ("proved", "differs", "undecided")}
    lines = [f"{status[point]}\t{point_name(point)}\t{method[point]}" for point in shared]
    lines += [f"{kind}\t{text}" for kind, text in problems]
    failing = [line for line in lines if not line.startswith("proved\t")]
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    shown = failing if not args.output else failing[:100]
    for line in shown:
        print(line.replace("\t", "  "))
    if len(shown) < len(failing):
        print(f"... {len(failing) - len(shown)} more in {args.output}")
    passed = not failing and len(status) == len(shared)
    print(f"netlist_equiv: {len(shared)} points, {counts['proved']} proved, {counts['differs']} differ, "
          f"{counts['undecided']} undecided; {clock_points} clock pins; {len(problems)} boundary problems; "
          f"{time.monotonic() - started:.0f} s; {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
