#!/usr/bin/env python3
"""Equivalence of two netlists of the block, point by point at the next state
of their registers, the inputs of their macros and the output ports. Clock
gates are folded into the next state of the registers that they clock, and
cells whose outputs reach no compare point are left out."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tempfile
import time
import zlib
from random import Random

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Model, Netlist, pin_bits, read_liberty, tokenize  # noqa: E402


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


# truth tables

VARIABLE_WORDS = {}


def variable_words(count):
    """One word of 2^count bits for each variable, bit r set where row r has
    the variable at 1, and the mask of all rows."""
    if count not in VARIABLE_WORDS:
        width = 1 << count
        words = []
        for index in range(count):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            word = 0
            for offset in range(0, width, 2 << index):
                word |= pattern << offset
            words.append(word)
        VARIABLE_WORDS[count] = (words, (1 << width) - 1)
    return VARIABLE_WORDS[count]


def table(tree, values, mask):
    kind, value = tree
    if kind == "in":
        return values[value]
    if kind == "const":
        return mask if value else 0
    if kind == "not":
        return table(value, values, mask) ^ mask
    terms = [table(term, values, mask) for term in value]
    result = terms[0]
    for term in terms[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


def depends(word, index, count):
    words, mask = variable_words(count)
    return (word & words[index]) >> (1 << index) != word & ~words[index] & mask


REDUCED = {}
WIDEST_TABLE = 12


def reduce(key, tree, pattern):
    """The function with the inputs that pattern fixes at 0 or 1 (None where
    free): ('const', value), ('in', index, complement) or ('tree', values),
    where values keeps None for every free input that the function still
    reads and gives 0 for every other one."""
    result = REDUCED.get((key, pattern))
    if result is not None:
        return result
    free = [index for index, value in enumerate(pattern) if value is None]
    if len(free) > WIDEST_TABLE:
        result = ("tree", pattern)
    else:
        words, mask = variable_words(len(free))
        values = [None if value is None else mask * value for value in pattern]
        for position, index in enumerate(free):
            values[index] = words[position]
        word = table(tree, values, mask)
        used = [position for position in range(len(free)) if depends(word, position, len(free))]
        if word in (0, mask):
            result = ("const", int(word == mask))
        elif len(used) == 1 and word in (words[used[0]], words[used[0]] ^ mask):
            result = ("in", free[used[0]], int(word != words[used[0]]))
        else:
            read = {free[position] for position in used}
            result = ("tree", tuple(None if index in read else value or 0 for index, value in enumerate(pattern)))
    REDUCED[(key, pattern)] = result
    return result


def read_inputs(result, count):
    """Indices of the free inputs that a reduced function reads."""
    if result[0] == "const":
        return set()
    if result[0] == "in":
        return {result[1]}
    return {index for index in range(count) if result[1][index] is None}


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

    def choose(self, select, high, low):
        if select == 1 or high == low:
            return high
        if select == 0:
            return low
        return self.disjoin(self.conjoin(select, high), self.conjoin(select ^ 1, low))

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


# sequential cells and clock gates in Liberty

CELL_GROUP = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
STATE_GROUP = re.compile(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{")
PIN_GROUP = re.compile(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
QUOTED_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"([^\"]*)\"")
BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def read_sequential(paths, masters):
    """The state groups, gating type and clock-gate pins of the named cells."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in CELL_GROUP.finditer(text):
            if match.group(1) not in masters:
                continue
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
            gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
            groups = []
            for group in STATE_GROUP.finditer(body):
                block = body[group.end() - 1:group_end(body, group.end() - 1)]
                groups.append((group.group(1), group.group(2), group.group(3), dict(QUOTED_ATTRIBUTE.findall(block))))
            pins = {}
            for pin in PIN_GROUP.finditer(body):
                block = body[pin.end() - 1:group_end(body, pin.end() - 1)]
                roles = set(re.findall(r"clock_gate_(enable|test|clock|out)_pin\s*:\s*true", block))
                if roles:
                    pins[pin.group(1)] = roles
            found[match.group(1)] = (gating.group(1) if gating else None, groups, pins)
    return found


def substitute(tree, replacement):
    kind, value = tree
    if kind == "in":
        return replacement[value]
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", substitute(value, replacement))
    return (kind, [substitute(term, replacement) for term in value])


class Behaviour:
    """What the comparison reads of a cell. Functions are trees over the
    input pins in the order of inputs. A register's state is taken in the
    polarity of its D pin, so that cells with Q or QN outputs and either
    state variable compare alike, and its functions are next, set and reset."""

    def __init__(self, master, cell, sequential):
        self.master = master
        self.kind = cell.kind
        self.clocks = sorted(cell.clocks)
        pins = sorted(p for p, d in cell.directions.items() if d == "input")
        self.inputs = pins if self.kind == "comb" else [p for p in pins if p not in cell.clocks]
        self.outputs = sorted(p for p, d in cell.directions.items() if d == "output")
        self.functions = {}
        self.states = {}
        self.clock = None
        self.negative = False
        try:
            if self.kind == "comb":
                for pin in self.outputs:
                    self.functions[pin] = parse_function(cell.functions[pin], self.inputs)
            elif self.kind in ("flop", "latch"):
                self.read_state(cell, sequential)
            elif self.kind == "gate":
                self.read_gate(sequential)
        except (KeyError, ValueError) as error:
            raise InputError(f"Liberty cell {master}: {error}")

    def read_state(self, cell, sequential):
        groups = sequential[1] if sequential else []
        if len(groups) != 1:
            raise ValueError(f"expected one ff or latch group, found {len(groups)}")
        group, variable, inverse, attributes = groups[0]
        data_name, clock_name = ("next_state", "clocked_on") if group == "ff" else ("data_in", "enable")
        if data_name not in attributes or clock_name not in attributes:
            raise ValueError(f"its {group} group has no {data_name} or {clock_name}")
        data = parse_function(attributes[data_name], self.inputs)
        if "D" not in self.inputs:
            raise ValueError("no D pin to take the state's polarity from")
        words, mask = variable_words(len(self.inputs))
        word = table(data, words, mask)
        shift = 1 << self.inputs.index("D")
        high = word & words[self.inputs.index("D")]
        low = word & ~words[self.inputs.index("D")] & mask
        if high == low << shift:
            raise ValueError(f"{data_name} {attributes[data_name]!r} does not read D")
        if low << shift & ~high == 0:
            flip = 0
        elif high >> shift & ~low == 0:
            flip = 1
        else:
            raise ValueError(f"{data_name} {attributes[data_name]!r} is not unate in D")
        self.functions["next"] = ("not", data) if flip else data
        for name, target in (("clear", "reset"), ("preset", "set")):
            if name in attributes:
                if flip:
                    target = "set" if target == "reset" else "reset"
                self.functions[target] = parse_function(attributes[name], self.inputs)
        clock = parse_function(attributes[clock_name], self.clocks)
        if clock[0] == "not" and clock[1][0] == "in":
            self.negative = True
            clock = clock[1]
        if clock[0] != "in":
            raise ValueError(f"{clock_name} {attributes[clock_name]!r} is not one clock pin")
        self.clock = self.clocks[clock[1]]
        state = ("not", ("in", 0)) if flip else ("in", 0)
        replacement = [state, ("not", state)]
        for pin in self.outputs:
            self.states[pin] = substitute(parse_function(cell.functions[pin], [variable, inverse]), replacement)

    def read_gate(self, sequential):
        gating, _, pins = sequential or (None, [], {})
        if not gating or not gating.startswith("latch_posedge"):
            raise ValueError(f"clock gating type {gating} is not read (latch_posedge only)")
        roles = {role: sorted(pin for pin, found in pins.items() if role in found)
                 for role in ("enable", "test", "clock", "out")}
        if len(roles["clock"]) != 1 or len(roles["out"]) != 1 or not roles["enable"]:
            raise ValueError("expected one clock pin, one output pin and an enable pin")
        self.clock = roles["clock"][0]
        self.gated = roles["out"][0]
        enables = [("in", self.inputs.index(pin)) for pin in roles["enable"] + roles["test"]]
        self.functions["enable"] = ("or", enables) if len(enables) > 1 else enables[0]


# one netlist

REGISTER_KINDS = ("flop", "latch")
COMPARED_KINDS = ("flop", "latch", "macro")


def kind_name(kind):
    return {"flop": "register", "latch": "register", "gate": "clock gate"}.get(kind, kind)


class Side:
    def __init__(self, label, path, library, renames=None):
        self.label = label
        self.path = path
        check_syntax(path)
        try:
            netlist = Netlist(path)
        except SystemExit as error:
            raise InputError(str(error.code))

        # cells without Liberty and without connections, such as tap cells
        self.physical = sorted(name for name, (master, connections) in netlist.instances.items()
                               if master not in library and not any(connections.values()))
        for name in self.physical:
            del netlist.instances[name]

        for old, new in (renames or {}).items():
            master = netlist.instances.get(old, (None,))[0]
            if master not in library or library[master].kind not in REGISTER_KINDS:
                raise InputError(f"map: {old} is no register of the {label} netlist")
            if new in netlist.instances and new not in renames:
                raise InputError(f"map: {new} already names a cell of the {label} netlist")
        moved = {new: netlist.instances.pop(old) for old, new in (renames or {}).items()}
        netlist.instances.update(moved)
        self.renamed = len(moved)

        try:
            self.model = Model(netlist, library)
        except SystemExit as error:
            raise InputError(str(error.code))
        self.netlist = netlist
        self.library = library
        self.check_connections()

    def check_connections(self):
        drivers = {}
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.library[master]
            for pin, nets in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise InputError(f"{self.path}: {name}: {master} has no pin {pin}")
                if cell.kind != "macro" and len(nets) > 1:
                    raise InputError(f"{self.path}: {name}: pin {pin} of {master} is connected to {len(nets)} bits")
                if direction == "output":
                    for net in nets:
                        if net in ("const0", "const1") or net in drivers or net in self.netlist.inputs:
                            raise InputError(f"{self.path}: net {net} has more than one driver ({name}/{pin})")
                        drivers[net] = name
            if cell.kind == "comb":
                for pin, direction in cell.directions.items():
                    if direction == "input" and not connections.get(pin):
                        raise InputError(f"{self.path}: {name}: input {pin} of {master} is not connected")

    def read_behaviours(self, behaviours):
        self.behaviours = behaviours
        self.kinds = {name: behaviours[master].kind for name, (master, _) in self.netlist.instances.items()}

    def behaviour(self, name):
        return self.behaviours[self.netlist.instances[name][0]]

    def net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin)
        return nets[0] if nets else None

    # An input that a cell no longer reads once its constant inputs are set
    # (SI with SE held low) does not make its driver observable.
    def propagate(self, held):
        value = {"const0": 0, "const1": 1}
        for port, held_value in held.items():
            if port in self.netlist.inputs:
                value[port] = held_value
        self.constant = value
        self.reads = {}
        for name in self.model.order:
            behaviour = self.behaviour(name)
            nets = [self.net(name, pin) for pin in behaviour.inputs]
            pattern = tuple(value.get(net) for net in nets)
            if all(item is None for item in pattern):
                self.reads[name] = nets
                continue
            used = set()
            for pin, tree in behaviour.functions.items():
                output = self.net(name, pin)
                if output is None:
                    continue
                result = reduce((behaviour.master, pin), tree, pattern)
                if result[0] == "const":
                    value[output] = result[1]
                used |= read_inputs(result, len(nets))
            self.reads[name] = [net for index, net in enumerate(nets) if pattern[index] is not None or index in used]

    def input_nets(self, name):
        """Nets whose drivers a cell's outputs depend on."""
        nets = self.reads.get(name)
        if nets is not None:
            return nets
        behaviour = self.behaviour(name)
        connections = self.netlist.instances[name][1]
        if behaviour.kind in REGISTER_KINDS:
            data = [self.net(name, pin) for pin in behaviour.inputs]
            pattern = tuple(self.constant.get(net) for net in data)
            used = set()
            for function, tree in behaviour.functions.items():
                used |= read_inputs(reduce((behaviour.master, function), tree, pattern), len(data))
            nets = [net for index, net in enumerate(data) if net and (pattern[index] is not None or index in used)]
            nets += [self.net(name, pin) for pin in behaviour.clocks if self.net(name, pin)]
        else:
            nets = [net for pin, bits in connections.items()
                    if self.library[behaviour.master].directions.get(pin) == "input" for net in bits]
        self.reads[name] = nets
        return nets

    def observe(self, roots, ports):
        """Cells and input ports that the roots and the output ports depend on."""
        cells, inputs = set(), set()
        stack = list(roots)
        driver = self.model.driver
        for port in ports:
            source = driver.get(port)
            if source:
                stack.append(source[0])
        while stack:
            name = stack.pop()
            if name == "PORT":
                continue
            if name in cells:
                continue
            cells.add(name)
            for net in self.input_nets(name):
                source = driver.get(net)
                if source is None:
                    continue
                if source[0] == "PORT":
                    inputs.add(source[1])
                else:
                    stack.append(source[0])
        for port in ports:
            source = driver.get(port)
            if source and source[0] == "PORT":
                inputs.add(source[1])
        return cells, inputs

    def clock_path(self, net):
        """The source of a clock net through buffers, inverters and clock
        gates: (source, inversions, gates)."""
        gates, polarity = [], 0
        for _ in range(1000):
            if net is None:
                return "an unconnected pin", polarity, gates
            if net in self.constant:
                return f"constant {self.constant[net]}", polarity, gates
            source = self.model.driver.get(net)
            if source is None:
                return "undriven", polarity, gates
            name, pin = source
            if name == "PORT":
                return f"port {pin}", polarity, gates
            behaviour = self.behaviour(name)
            if behaviour.kind == "gate" and pin == behaviour.gated:
                gates.append(name)
                net = self.net(name, behaviour.clock)
                continue
            if behaviour.kind == "comb" and len(behaviour.inputs) == 1 and pin in behaviour.functions:
                word = table(behaviour.functions[pin], [0b10], 0b11)
                if word in (0b10, 0b01):
                    polarity ^= word == 0b01
                    net = self.net(name, behaviour.inputs[0])
                    continue
            return f"{name}/{pin}", polarity, gates
        raise InputError(f"{self.path}: clock net {net} loops")


# the two netlists on one graph

class Literals:
    """Literals of one netlist's nets and compare points on the shared graph."""

    def __init__(self, side, graph, leaves, kept, undriven):
        self.side = side
        self.graph = graph
        self.leaves = leaves
        self.undriven = undriven
        literal = {"const0": 0, "const1": 1}
        self.literal = literal
        for port in side.netlist.inputs:
            if port in side.constant:
                literal[port] = side.constant[port]
            else:
                literal[port] = leaves.setdefault(("port", port), graph.input())
        instances = side.netlist.instances
        for name in sorted(kept):
            behaviour = side.behaviour(name)
            if behaviour.kind == "comb":
                continue
            connections = instances[name][1]
            if behaviour.kind in REGISTER_KINDS:
                state = leaves.setdefault(("register", name), graph.input())
                for pin, tree in behaviour.states.items():
                    if connections.get(pin):
                        literal[connections[pin][0]] = graph.evaluate(tree, [state])
            else:
                for pin in behaviour.outputs:
                    for bit_pin, net in pin_bits(pin, connections.get(pin, [])):
                        literal[net] = leaves.setdefault((behaviour.kind, name, bit_pin), graph.input())
        for name in side.model.order:
            if name not in kept:
                continue
            behaviour = side.behaviour(name)
            connections = instances[name][1]
            reads = set(side.input_nets(name))
            nets = [connections[pin][0] for pin in behaviour.inputs]
            values = [self.net_literal(net) if net in reads else 0 for net in nets]
            for pin in behaviour.functions:
                if connections.get(pin):
                    literal[connections[pin][0]] = self.apply(behaviour, pin, values)

    def net_literal(self, net):
        if net not in self.literal:
            self.undriven.append((self.side.label, net))
            self.literal[net] = self.graph.input()
        return self.literal[net]

    def apply(self, behaviour, function, values):
        tree = behaviour.functions[function]
        pattern = tuple(value if value in (0, 1) else None for value in values)
        if all(item is None for item in pattern):
            return self.graph.evaluate(tree, values)
        result = reduce((behaviour.master, function), tree, pattern)
        if result[0] == "const":
            return result[1]
        if result[0] == "in":
            return values[result[1]] ^ result[2]
        return self.graph.evaluate(tree, [values[index] if fixed is None else fixed
                                          for index, fixed in enumerate(result[1])])

    def pin_values(self, name, behaviour, functions):
        """Literals of a cell's input pins, where its functions read them."""
        side = self.side
        nets = [side.net(name, pin) for pin in behaviour.inputs]
        pattern = tuple(side.constant.get(net) if net else None for net in nets)
        used = set()
        for function in functions:
            used |= read_inputs(reduce((behaviour.master, function), behaviour.functions[function], pattern), len(nets))
        values = []
        for index, net in enumerate(nets):
            if pattern[index] is not None:
                values.append(pattern[index])
            elif index not in used:
                values.append(0)
            elif net is None:
                values.append(self.net_literal(f"{name}/{behaviour.inputs[index]}"))
            else:
                values.append(self.net_literal(net))
        return values

    def clock(self, name, pin):
        """The source of a clock pin and the literal that enables its edges."""
        source, polarity, gates = self.side.clock_path(self.side.net(name, pin))
        enable = 1
        for gate in gates:
            if gate not in self.enables:
                behaviour = self.side.behaviour(gate)
                values = self.pin_values(gate, behaviour, ["enable"])
                self.enables[gate] = self.apply(behaviour, "enable", values)
            enable = self.graph.conjoin(enable, self.common.get(gate, self.enables[gate]))
        return source, polarity, enable

    def points(self, names, outputs, common=None):
        """Compare points and clock sources. A clock gate in common, one that
        the other netlist's registers also pass, enters with the other
        netlist's enable, so that registers behind it stay alike in structure,
        and its own enable becomes a compare point. Each flop's enable and the
        value that it loads are kept in loads."""
        points, clocks = {}, {}
        self.enables = {}
        self.loads = {}
        self.common = common or {}
        graph = self.graph
        for name in names:
            behaviour = self.side.behaviour(name)
            if behaviour.kind in REGISTER_KINDS:
                functions = sorted(behaviour.functions)
                values = self.pin_values(name, behaviour, functions)
                source, polarity, enable = self.clock(name, behaviour.clock)
                clocks[(name, behaviour.clock)] = (source, polarity ^ behaviour.negative)
                update = self.apply(behaviour, "next", values)
                if behaviour.kind == "flop":
                    # gates on the clock path let the flop load only while all are enabled,
                    # so a gate that one netlist adds compares as logic
                    state = self.leaves[("register", name)]
                    points[(name, "next")] = graph.choose(enable, update, state)
                    self.loads[(name, "next")] = (enable, update)
                else:
                    points[(name, "next")] = update
                    points[(name, f"{behaviour.clock}:enable")] = enable
                for function in ("set", "reset"):
                    if function in behaviour.functions:
                        points[(name, function)] = self.apply(behaviour, function, values)
            else:
                connections = self.side.netlist.instances[name][1]
                for pin in behaviour.inputs:
                    for bit_pin, net in pin_bits(pin, connections.get(pin, [])):
                        points[(name, bit_pin)] = self.net_literal(net)
                for pin in behaviour.clocks:
                    source, polarity, enable = self.clock(name, pin)
                    clocks[(name, pin)] = (source, polarity)
                    points[(name, f"{pin}:enable")] = enable
        for port in outputs:
            points[("PORT", port)] = self.net_literal(port)
        for gate in self.common:
            if gate in self.enables:
                points[(gate, "enable")] = self.enables[gate]
        return points, clocks


def point_name(point):
    name, pin = point
    return f"port {pin}" if name == "PORT" else f"{name}/{pin}"


def match_ports(patterns, ports, what):
    matched = []
    for pattern in patterns:
        found = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
        if not found:
            raise InputError(f"no {what} matches {pattern}")
        matched += found
    return matched


def read_map(pairs, path):
    entries = []
    for pair in pairs:
        if pair.count("=") != 1 or not all(pair.split("=")):
            raise InputError(f"map: expected NAME=NAME, not {pair!r}")
        entries.append(tuple(pair.split("=")))
    if path:
        try:
            with open(path) as stream:
                for number, line in enumerate(stream, 1):
                    fields = line.split("#", 1)[0].split()
                    if not fields:
                        continue
                    if len(fields) != 2:
                        raise InputError(f"{path}:{number}: expected two names")
                    entries.append(tuple(fields))
        except OSError as error:
            raise InputError(f"map: {error}")
    renames = {}
    for old, new in entries:
        old, new = old.lstrip("\\"), new.lstrip("\\")
        if old in renames or new in renames.values():
            raise InputError(f"map: {old} or {new} is named twice")
        renames[old] = new
    return renames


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


def sweep_groups(graph, pending, literals, work, abc, deadline, log, size, limit, jobs, point_limit):
    """Prove groups of points with ABC's &cec on their miter, several at once.
    A group that it does not prove within its limit is tried again point by
    point, each with a limit of its own, since a few points of two differently
    built multipliers can hold up a whole group for minutes and take far less
    alone. Returns the points proved and those left to run_abc, which finds
    counterexamples."""
    from concurrent.futures import ThreadPoolExecutor

    def attempt(index, group, allowed):
        miter = os.path.join(work, f"group{index}.aig")
        graph.write_aiger(miter, [literals[point] for point in group])
        remaining = min(allowed, deadline - time.monotonic())
        if remaining <= 0:
            return index, group, "no time", 0.0
        started = time.monotonic()
        try:
            result = subprocess.run([abc, "-c", f"&r {miter}; &cec -m"], capture_output=True, text=True,
                                    timeout=remaining)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "stopped at its limit"
        except OSError as error:
            text = f"cannot run ABC: {error}"
        os.remove(miter)
        verdict = "proved" if re.search(r"^Networks are equivalent", text, flags=re.M) else text.strip()[-200:]
        return index, group, verdict, time.monotonic() - started

    proved = set()
    left = []
    ordered = sorted(pending)
    queue = [(ordered[start:start + size], limit) for start in range(0, len(ordered), size)]
    counter = 0
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        while queue and time.monotonic() < deadline:
            batch, queue = queue, []
            futures = []
            for group, allowed in batch:
                counter += 1
                futures.append(pool.submit(attempt, counter, group, allowed))
            for future in futures:
                index, group, verdict, spent = future.result()
                log.write(f"== group {index}: {len(group)} points, {spent:.1f} s, "
                          f"{verdict.splitlines()[-1] if verdict else ''}\n")
                if verdict == "proved":
                    proved.update(group)
                elif len(group) > 1:
                    queue += [([point], point_limit) for point in group]
                else:
                    left += group
            log.flush()
    for group, _ in queue:
        left += group
    return proved, left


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


# exhaustive simulation over a cut

def read_aiger(path):
    """A binary AIGER file without latches, as ABC writes it. Returns the
    number of inputs, the AND nodes' inputs (indexed by node; inputs are nodes
    1 to I) and the output literals."""
    with open(path, "rb") as stream:
        data = stream.read()
    end = data.index(b"\n")
    header = data[:end].split()
    if len(header) < 6 or header[0] != b"aig":
        raise ValueError(f"{path}: not a binary AIGER file")
    top, inputs, latches, count, ands = (int(field) for field in header[1:6])
    if latches or top != inputs + ands:
        raise ValueError(f"{path}: latches or a gap in the numbering")
    position = end + 1
    outputs = []
    for _ in range(count):
        end = data.index(b"\n", position)
        outputs.append(int(data[position:end]))
        position = end + 1
    left = [-1] * (top + 1)
    right = [-1] * (top + 1)

    def number():
        nonlocal position
        value, shift = 0, 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    for node in range(inputs + 1, top + 1):
        a = 2 * node - number()
        left[node] = a
        right[node] = a - number()
    return inputs, left, right, outputs


class CutProof:
    """Pairs of literals of one AND-inverter graph (ABC's SAT-swept miter, in
    which the logic that both netlists share is one), proved equal by
    simulating every value of a cut: a set of nodes that every path from the
    inputs to the logic of one netlist alone passes through. Whatever values
    the cut takes, the pairs agree, so they agree on every input. Where the
    cut is too wide, the inputs of a select or enable on it are set to each
    of their values in turn and each case is cut again; only inputs are set,
    so the cases cover every input exactly. A case whose two sides share no
    logic is given to ABC's &cec first. A pair that differs at some value of
    the cut is not proved: that value may never occur."""

    def __init__(self, inputs, left, right, simulator, work, limit, leaves, jobs, deadline, log, abc=None,
                 case_limit=2.0):
        self.inputs = inputs
        self.left = left
        self.right = right
        self.simulator = simulator
        self.work = work
        self.limit = limit
        self.leaves = leaves
        self.jobs = jobs
        self.deadline = deadline
        self.log = log
        self.files = 0
        self.candidates = 8
        self.select_inputs = 6
        self.equal = {}
        self.abc = abc
        self.case_limit = case_limit

    def cofactor(self, pairs, assignment):
        """The pairs' cones with the assigned inputs made constant, hashed again."""
        graph = Graph()
        for _ in range(self.inputs):
            graph.input()
        mapped = {0: 0}
        for node in range(1, self.inputs + 1):
            mapped[node] = assignment[node] if node in assignment else 2 * node
        origin = {}
        marked = bytearray(len(self.left))
        stack = [literal >> 1 for pair in pairs for literal in pair]
        while stack:
            node = stack.pop()
            if marked[node] or node <= self.inputs:
                continue
            marked[node] = 1
            stack += [self.left[node] >> 1, self.right[node] >> 1]

        def literal(value):
            return mapped[value >> 1] ^ (value & 1)

        for node in range(self.inputs + 1, len(self.left)):
            if marked[node]:
                if node in assignment:
                    mapped[node] = assignment[node]
                else:
                    mapped[node] = graph.conjoin(literal(self.left[node]), literal(self.right[node]))
        for node in range(1, len(self.left)):
            if (node <= self.inputs or marked[node]) and mapped[node] > 1:
                origin.setdefault(mapped[node] >> 1, (node, mapped[node] & 1))
        return graph, [(literal(g), literal(r)) for g, r in pairs], origin

    @staticmethod
    def cone(graph, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if graph.left[node] >= 0:
                stack += [graph.left[node] >> 1, graph.right[node] >> 1]
        return seen

    def cut(self, graph, pairs):
        """The smallest set of shared nodes and inputs that separates the
        inputs from the nodes of one side alone and from the pairs' own
        nodes, nearest to the inputs. Returns the cut and the nodes above
        it, in topological order, or (None, None) where the cut is wider than
        the limit by more than 64, which no setting of a few inputs mends."""
        gold = self.cone(graph, [g for g, _ in pairs])
        revised = self.cone(graph, [r for _, r in pairs])
        nodes = gold | revised
        shared = gold & revised
        targets = {literal >> 1 for pair in pairs for literal in pair if literal > 1}
        infinite = 1 << 30
        edges = {}

        def add(u, v, capacity):
            edges.setdefault(u, {})
            edges.setdefault(v, {})
            edges[u][v] = edges[u].get(v, 0) + capacity
            edges[v].setdefault(u, 0)

        source, sink = -1, -2
        for node in nodes:
            single = node not in shared or node in targets
            is_input = graph.left[node] < 0
            add(2 * node, 2 * node + 1, 1 if is_input or not single else infinite)
            if is_input:
                add(source, 2 * node, infinite)
            else:
                for child in (graph.left[node] >> 1, graph.right[node] >> 1):
                    if child:
                        add(2 * child + 1, 2 * node, infinite)
            if single:
                add(2 * node + 1, sink, infinite)
        flow = 0
        while True:
            parent = {source: None}
            queue = [source]
            for u in queue:
                if sink in parent:
                    break
                for v, capacity in edges[u].items():
                    if capacity > 0 and v not in parent:
                        parent[v] = u
                        queue.append(v)
            if sink not in parent:
                break
            v = sink
            while parent[v] is not None:
                u = parent[v]
                edges[u][v] -= 1
                edges[v][u] += 1
                v = u
            flow += 1
            if flow > self.limit + 64:
                return None, None
        reached = {source}
        queue = [source]
        for u in queue:
            for v, capacity in edges[u].items():
                if capacity > 0 and v not in reached:
                    reached.add(v)
                    queue.append(v)
        cut = sorted(node for node in nodes if 2 * node in reached and 2 * node + 1 not in reached)
        above = sorted(node for node in nodes if 2 * node not in reached)
        return cut, above

    def simulate(self, graph, pairs, cut, above):
        number = {0: 0}
        for index, node in enumerate(cut, 1):
            number[node] = index
        for index, node in enumerate(above, len(cut) + 1):
            number[node] = index

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        # every node above the cut and every pair must read only the cut,
        # nodes above it and the constant
        for literal in [graph.left[node] for node in above] + [graph.right[node] for node in above] + \
                [literal for pair in pairs for literal in pair]:
            if literal >> 1 not in number:
                return f"not a closed cut (node {literal >> 1})"
        text = [f"{len(cut)} {len(above)} {len(pairs)}\n"]
        text += [f"{renumber(graph.left[node])} {renumber(graph.right[node])}\n" for node in above]
        text += [f"{renumber(g)} {renumber(r)}\n" for g, r in pairs]
        text = "".join(text)
        # cases that leave the same graph above the same cut are one case
        key = zlib.crc32(text.encode()), len(text)
        if self.equal.get(key) == text:
            return "equal, as an earlier case"
        self.files += 1
        path = os.path.join(self.work, f"cut{self.files}.txt")
        with open(path, "w") as stream:
            stream.write(text)
        blocks = 1 << max(0, len(cut) - 11)
        parts = min(self.jobs, blocks)
        share = -(-blocks // parts)
        runs = []
        for first in range(0, blocks, share):
            runs.append(subprocess.Popen([self.simulator, path, str(first), str(min(share, blocks - first))],
                                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True))
        verdicts = []
        for run in runs:
            try:
                output, _ = run.communicate(timeout=max(1.0, self.deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                for other in runs:
                    other.kill()
                    other.communicate()
                return "stopped at the time limit"
            verdicts.append((run.returncode, output.strip()))
        os.remove(path)
        for code, output in verdicts:
            if code != 0:
                return output.splitlines()[-1] if output else f"exit {code}"
        self.equal[key] = text
        return "equal"

    def shared(self, graph, pairs):
        gold = self.cone(graph, [g for g, _ in pairs])
        revised = self.cone(graph, [r for _, r in pairs])
        return any(graph.left[node] >= 0 for node in gold & revised)

    def prove(self, pairs, assignment=None, depth=0, split=False):
        """True when every pair is equal under the assignment of inputs, on
        every value of the other inputs. split is set for the cases of a
        split."""
        assignment = assignment or {}
        if time.monotonic() > self.deadline:
            self.log.write(f"{'  ' * depth}stopped at the time limit\n")
            return False
        graph, reduced, origin = self.cofactor(pairs, assignment)
        reduced = [(g, r) for g, r in reduced if g != r]
        setting = " ".join(f"{'i' if node <= self.inputs else 'n'}{node}={value}"
                           for node, value in sorted(assignment.items())) or "none set"
        if not reduced:
            self.log.write(f"{'  ' * depth}[{setting}] equal by structure\n")
            return True
        cut, above = self.cut(graph, reduced)
        width = f"wider than {self.limit + 64}" if cut is None else f"of {len(cut)}"
        # A case too wide to simulate whose sides no longer share any logic
        # (one side is often the register's state) is often easy for SAT.
        if split and self.abc and (cut is None or len(cut) > self.limit) and not self.shared(graph, reduced):
            started = time.monotonic()
            verdict = self.check(graph, reduced)
            self.log.write(f"{'  ' * depth}[{setting}] cut {width}, ABC on the case: {verdict} "
                           f"({time.monotonic() - started:.1f} s)\n")
            if verdict == "proved":
                return True
        if cut is None:
            self.log.write(f"{'  ' * depth}[{setting}] cut {width}\n")
            return False
        if len(cut) <= self.limit:
            if self.leaves <= 0:
                self.log.write(f"{'  ' * depth}[{setting}] no leaves left\n")
                return False
            started = time.monotonic()
            verdict = self.simulate(graph, reduced, cut, above)
            if not verdict.endswith("earlier case"):
                self.leaves -= 1
            self.log.write(f"{'  ' * depth}[{setting}] {len(reduced)} pairs, cut of {len(cut)}, {len(above)} nodes "
                           f"above it: {verdict} ({time.monotonic() - started:.1f} s)\n")
            self.log.flush()
            return verdict.startswith("equal")
        fanout = {}
        cut_nodes = set(cut)
        for node in above:
            for child in (graph.left[node] >> 1, graph.right[node] >> 1):
                if child in cut_nodes:
                    fanout[child] = fanout.get(child, 0) + 1
        if not fanout or depth >= 24:
            self.log.write(f"{'  ' * depth}[{setting}] cut of {len(cut)}, nothing left to set\n")
            return False
        # The candidates that feed the most are tried, each by setting its
        # inputs to every value and cutting each case again. Only inputs are
        # set, so that the cases cover every input exactly: a node of up to
        # six inputs (a select or an enable) is set through its inputs, and
        # wider nodes are not candidates. The candidate that leaves the
        # smallest share of its cases wider than the limit is taken.
        feeds_cut = {}
        for node in cut:
            if graph.left[node] >= 0:
                for child in (graph.left[node] >> 1, graph.right[node] >> 1):
                    if child in cut_nodes:
                        feeds_cut[child] = feeds_cut.get(child, 0) + 1
        supports = {}
        for node in fanout:
            inputs_below = sorted(origin[other][0] for other in self.cone(graph, [2 * node]) if graph.left[other] < 0)
            if len(inputs_below) <= self.select_inputs:
                supports[node] = inputs_below
        ranked = sorted(supports, key=lambda node: (-(fanout[node] + 3 * feeds_cut.get(node, 0)), node))

        def score(candidate):
            widths = []
            for values in range(1 << len(supports[candidate])):
                case = {**assignment, **{node: (values >> index) & 1
                                         for index, node in enumerate(supports[candidate])}}
                half, halves, _ = self.cofactor(pairs, case)
                halves = [(g, r) for g, r in halves if g != r]
                width = self.cut(half, halves)[0] if halves else []
                widths.append(self.limit + 65 if width is None else len(width))
            wide = sum(1 for width in widths if width > self.limit)
            return wide / len(widths), max(widths), sum(widths) / len(widths), wide

        # nodes of up to 4 inputs first, and wider selects (64 cases at
        # most) only where those leave half of their cases too wide
        narrow = [node for node in ranked if len(supports[node]) <= 4]
        scores = {node: score(node) for node in narrow[:self.candidates]}
        if not scores or min(scores.values())[0] >= 0.5:
            wide_selects = [node for node in ranked if len(supports[node]) > 4]
            scores.update({node: score(node) for node in wide_selects[:self.candidates // 2]})
        if not scores:
            self.log.write(f"{'  ' * depth}[{setting}] cut of {len(cut)}, no input or select left to set\n")
            return False
        choice = min(scores, key=lambda node: (scores[node], ranked.index(node)))
        # a setting that narrows the cut by one only is an operand bit: cases
        # would double for each bit, so the points are left to ABC, unless the
        # cut is within two of the limit or three cases in four come within it
        _, widest, _, wide = scores[choice]
        if widest > len(cut) - 2 and widest > self.limit + 1 and 4 * wide > 1 << len(supports[choice]):
            self.log.write(f"{'  ' * depth}[{setting}] cut of {len(cut)}, no setting narrows it by 2 or more\n")
            return False
        inputs = supports[choice]
        self.log.write(f"{'  ' * depth}[{setting}] cut of {len(cut)}: inputs "
                       f"{' '.join(f'i{node}' for node in inputs)} of n{origin[choice][0]} (feeds {fanout[choice]}, "
                       f"cases' cuts of {widest} at most, {wide} wider than {self.limit}) set to each value\n")
        for values in range(1 << len(inputs)):
            setting = {**assignment, **{node: (values >> index) & 1 for index, node in enumerate(inputs)}}
            if not self.prove(pairs, setting, depth + 1, True):
                return False
        return True

    def check(self, graph, pairs):
        """ABC's &cec on the miter of one case, within the case limit."""
        outputs = [graph.exclusive(g, r) for g, r in pairs]
        self.files += 1
        path = os.path.join(self.work, f"case{self.files}.aig")
        graph.write_aiger(path, outputs)
        remaining = min(self.case_limit, self.deadline - time.monotonic())
        if remaining <= 0:
            return "no time"
        try:
            result = subprocess.run([self.abc, "-c", f"&r {path}; &cec -m"], capture_output=True, text=True,
                                    timeout=remaining)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            return "stopped at its limit"
        except OSError as error:
            return f"cannot run ABC: {error}"
        finally:
            os.remove(path)
        if re.search(r"^Networks are equivalent", text, flags=re.M):
            return "proved"
        return (text.strip().splitlines() or ["no verdict"])[-1][-120:]


def exhaustive_cuts(graph, pending, compared, work, abc, compiler, limit, leaves, jobs, deadline, log,
                    group_limit=300.0):
    """Points that ABC's SAT sweep leaves, proved by simulating every value of
    a cut of their swept miter. compared gives the gold and revised literals
    that prove each point when equal. Returns (proved points, note)."""
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "exhaustive.c")
    simulator = os.path.join(work, "exhaustive")
    try:
        result = subprocess.run([compiler, "-O3", "-o", simulator, source], capture_output=True, text=True,
                                timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        return set(), f"cannot build the exhaustive simulator: {error}"
    if result.returncode != 0:
        return set(), f"cannot build the exhaustive simulator: {result.stderr.strip()[-200:]}"
    miter = os.path.join(work, "pairs.aig")
    swept = os.path.join(work, "pairs_swept.aig")
    order = sorted(pending)
    graph.write_aiger(miter, [literal for point in order for literal in compared[point]])
    try:
        result = subprocess.run([abc, "-c", f"&r {miter}; &fraig -C 100; &w {swept}"], capture_output=True,
                                text=True, timeout=max(1.0, min(600.0, deadline - time.monotonic())))
        inputs, left, right, outputs = read_aiger(swept)
    except (OSError, subprocess.TimeoutExpired, ValueError) as error:
        return set(), f"no swept miter from ABC: {error}"
    if len(outputs) != 2 * len(order) or inputs != len(graph.inputs):
        return set(), "ABC's swept miter has other outputs or inputs"
    pairs = {point: (outputs[2 * index], outputs[2 * index + 1]) for index, point in enumerate(order)}
    prover = CutProof(inputs, left, right, simulator, work, limit, leaves, jobs, deadline, log, abc)

    # points whose supports nest are proved together, over one cut
    def support(point):
        nodes = prover.cone(prover_graph, list(pairs[point]))
        return frozenset(node for node in nodes if node <= inputs)

    prover_graph = Graph()
    prover_graph.left, prover_graph.right = left, right
    supports = {point: support(point) for point in order}
    groups = []
    for point in sorted(order, key=lambda point: (-len(supports[point]), point_name(point))):
        for index, (inputs_used, members) in enumerate(groups):
            if len(supports[point] & inputs_used) >= 0.75 * len(supports[point]):
                groups[index] = (inputs_used | supports[point], members + [point])
                break
        else:
            groups.append((supports[point], [point]))
    proved = set()
    for index, (inputs_used, members) in enumerate(groups, 1):
        log.write(f"== cut group {index}: {len(members)} points on {len(inputs_used)} inputs, "
                  f"first {point_name(members[0])}\n")
        prover.deadline = min(deadline, time.monotonic() + group_limit)
        if prover.prove([pairs[point] for point in members]):
            proved.update(members)
        log.flush()
    return proved, ""


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gold", help="the reference netlist")
    parser.add_argument("revised", help="the netlist under check")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", help="report of every compare point and of the cells left out")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for ABC, over all its runs")
    parser.add_argument("--group", type=int, default=250,
                        help="points in a group that ABC's &cec takes first (0: none, all go to iprove)")
    parser.add_argument("--group-timeout", type=float, default=30, help="seconds for one group before it is split")
    parser.add_argument("--jobs", type=int, default=4, help="groups that run at once")
    parser.add_argument("--point-timeout", type=float, default=120,
                        help="seconds for one point of a group that was not proved")
    parser.add_argument("--retry-timeout", type=float, default=120,
                        help="seconds for a point alone, after the cut, where it exceeds --point-timeout")
    parser.add_argument("--exhaustive-inputs", type=int, default=32,
                        help="widest cut whose every value is simulated, for points that the groups leave (0: none)")
    parser.add_argument("--exhaustive-leaves", type=int, default=512,
                        help="cuts simulated in all, after inputs of a cut too wide are set to 0 and 1")
    parser.add_argument("--exhaustive-jobs", type=int, default=8, help="simulator processes at once")
    parser.add_argument("--exhaustive-group-timeout", type=float, default=300,
                        help="seconds for the cases of one group of points over their cuts")
    parser.add_argument("--cc", default=os.environ.get("CC", "cc"), help="C compiler for the exhaustive simulator")
    parser.add_argument("--points", help="compare only the points whose names match this pattern, to study them")
    parser.add_argument("--rounds", type=int, default=8, help="random simulation rounds")
    parser.add_argument("--width", type=int, default=1024, help="patterns a simulation round")
    parser.add_argument("--work", help="folder that keeps the miters and ABC's log")
    parser.add_argument("--map", action="append", default=[], metavar="REVISED=GOLD",
                        help="gives a register of the revised netlist the name of one in the gold netlist")
    parser.add_argument("--map-file", help="pairs as for --map, the revised name and the gold name on a line")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="holds the input ports that match PORT at 0 or 1 in both netlists")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="leaves the output ports that match PORT out of the comparison")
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
        renames = read_map(args.map, args.map_file)
        gold = Side("gold", args.gold, library)
        revised = Side("revised", args.revised, library, renames)
        for new in renames.values():
            master = gold.netlist.instances.get(new, (None,))[0]
            if master not in library or library[master].kind not in REGISTER_KINDS:
                raise InputError(f"map: {new} is no register of the gold netlist")
        sides = (gold, revised)

        # what the comparison reads of each cell
        masters = {master for side in sides for master, _ in side.netlist.instances.values()}
        try:
            sequential = read_sequential(args.liberty, {m for m in masters if library[m].kind in ("flop", "latch", "gate")})
        except (OSError, UnicodeDecodeError, EOFError, ValueError) as error:
            raise InputError(f"Liberty: {error}")
        behaviours = {master: Behaviour(master, library[master], sequential.get(master)) for master in sorted(masters)}
        for side in sides:
            side.read_behaviours(behaviours)

        # held inputs and dropped outputs
        held = {}
        inputs = sorted(set(gold.netlist.inputs) | set(revised.netlist.inputs))
        for item in args.hold:
            pattern, _, value = item.partition("=")
            if not pattern or value not in ("0", "1"):
                raise InputError(f"hold: expected PORT=0 or PORT=1, not {item!r}")
            for port in match_ports([pattern], inputs, "input port"):
                held[port] = int(value)
        dropped = set(match_ports(args.drop_output, sorted(set(gold.netlist.outputs) | set(revised.netlist.outputs)),
                                  "output port"))
        outputs = {side.label: [port for port in side.netlist.outputs if port not in dropped] for side in sides}
        for side in sides:
            side.propagate(held)

        # registers and macros that some output depends on in either netlist
        problems = []
        compared, differing_kinds = set(), set()
        observed = {side.label: side.observe([], outputs[side.label])[0] for side in sides}
        for side, other in ((gold, revised), (revised, gold)):
            for name in sorted(observed[side.label]):
                kind = side.kinds[name]
                if kind not in COMPARED_KINDS:
                    continue
                if name not in other.kinds:
                    problems.append(("only-" + side.label, f"{kind_name(kind)} {name}"))
                elif other.kinds[name] != kind:
                    differing_kinds.add(name)
                else:
                    compared.add(name)
        for name in sorted(differing_kinds):
            problems.append(("kind-differs", f"{name} is a {gold.kinds[name]} in gold and a {revised.kinds[name]} in revised"))
        compared = sorted(compared)

        # cells that no compare point depends on are left out
        kept, left_out = {}, []
        for side, other in ((gold, revised), (revised, gold)):
            cells, ports = side.observe(compared, outputs[side.label])
            kept[side.label] = cells
            for name in sorted(set(side.netlist.instances) - cells):
                left_out.append((side.label, name, side.netlist.instances[name][0]))
            for port in sorted(set(side.netlist.inputs) - set(other.netlist.inputs)):
                if port in ports and port not in held:
                    problems.append(("only-" + side.label, f"input port {port}"))
                else:
                    left_out.append((side.label, f"input port {port}", "port"))
            for port in sorted(set(outputs[side.label]) - set(outputs[other.label])):
                problems.append(("only-" + side.label, f"output port {port}"))

        graph = Graph()
        leaves = {}
        undriven = []
        gold_literals = Literals(gold, graph, leaves, kept["gold"], undriven)
        revised_literals = Literals(revised, graph, leaves, kept["revised"], undriven)
        gold_points, gold_clocks = gold_literals.points(compared, outputs["gold"])
        common = {gate: literal for gate, literal in gold_literals.enables.items() if revised.kinds.get(gate) == "gate"}
        revised_points, revised_clocks = revised_literals.points(compared, outputs["revised"], common)
        for gate in common:
            if (gate, "enable") in revised_points:
                gold_points[(gate, "enable")] = common[gate]
    except InputError as error:
        print(f"netlist_equiv: {error}", file=sys.stderr)
        return 2

    # a register without a set or reset pin has them at 0
    for points, other, label in ((gold_points, revised_points, "gold"), (revised_points, gold_points, "revised")):
        for point in sorted(set(points) - set(other)):
            if point[1] in ("set", "reset"):
                other[point] = 0
            elif point[0] != "PORT":
                problems.append(("only-" + label, f"compare point {point_name(point)}"))
    shared = sorted(set(gold_points) & set(revised_points))
    if args.points:
        shared = [point for point in shared if fnmatch.fnmatchcase(point_name(point), args.points)]
        print(f"netlist_equiv: {len(shared)} compare points match {args.points}")
    if not shared:
        problems.append(("no-points", "no compare point is left in both netlists"))
    literals = {point: graph.exclusive(gold_points[point], revised_points[point]) for point in shared}

    clock_points = 0
    for point in sorted(set(gold_clocks) | set(revised_clocks)):
        if point not in gold_clocks or point not in revised_clocks:
            label = "gold" if point in gold_clocks else "revised"
            problems.append(("only-" + label, f"clock pin {point_name(point)}"))
            continue
        clock_points += 1
        (source, polarity), (other_source, other_polarity) = gold_clocks[point], revised_clocks[point]
        if source != other_source or polarity != other_polarity or source in ("undriven", "an unconnected pin"):
            edges = ("", ", inverted")
            problems.append(("clock-differs", f"{point_name(point)} is clocked from {source}{edges[polarity]} in gold "
                                              f"and from {other_source}{edges[other_polarity]} in revised"))
    for label, net in sorted(set(undriven)):
        problems.append(("undriven", f"net {net} in {label} is read but has no driver"))

    names = {}
    for key, literal in leaves.items():
        names[literal >> 1] = key[1] if key[0] in ("register", "port") else f"{key[1]}/{key[2]}"
    for side in sides:
        notes = []
        if side.physical:
            notes.append(f"{len(side.physical)} cells without connections or Liberty (tap cells) not read")
        if side.renamed:
            notes.append(f"{side.renamed} registers renamed by the map")
        if notes:
            print(f"netlist_equiv: {side.label}: {', '.join(notes)}")
    if held or dropped:
        print(f"netlist_equiv: {len(held)} input ports held "
              f"({', '.join(f'{port}={value}' for port, value in sorted(held.items()))}), "
              f"{len(dropped)} output ports dropped")
    counted = []
    for side in sides:
        cells = [name for label, name, master in left_out if label == side.label and master != "port"]
        registers = sum(1 for name in cells if side.kinds[name] in REGISTER_KINDS)
        counted.append(f"{len(cells)} cells of {side.label} ({registers} registers)")
    print(f"netlist_equiv: left out as unobservable: {', '.join(counted)}")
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
        deadline = time.monotonic() + args.timeout
        with open(os.path.join(work, "abc.log"), "w") as log:
            swept = set()
            if args.group > 0:
                swept, pending = sweep_groups(graph, pending, literals, work, args.abc, deadline, log,
                                              args.group, args.group_timeout, args.jobs, args.point_timeout)
                print(f"netlist_equiv: {len(swept)} points proved by ABC in groups, {len(pending)} left "
                      f"({time.monotonic() - started:.0f} s)")
            cut_proved = set()
            if pending and args.exhaustive_inputs > 0:
                # A flop that both netlists load under the same enable keeps the same
                # state otherwise, so equal loaded values prove its next state. The
                # cut then leaves out the enable and the state.
                compared = {}
                for point in pending:
                    gold_load = gold_literals.loads.get(point)
                    revised_load = revised_literals.loads.get(point)
                    if gold_load and revised_load and gold_load[0] == revised_load[0]:
                        compared[point] = (gold_load[1], revised_load[1])
                    else:
                        compared[point] = (gold_points[point], revised_points[point])
                cut_proved, note = exhaustive_cuts(graph, pending, compared, work, args.abc,
                                                   args.cc, args.exhaustive_inputs, args.exhaustive_leaves,
                                                   args.exhaustive_jobs, deadline, log, args.exhaustive_group_timeout)
                pending = [point for point in pending if point not in cut_proved]
                print(f"netlist_equiv: {len(cut_proved)} points proved by simulating every value of a cut, "
                      f"{len(pending)} left ({time.monotonic() - started:.0f} s)" + (f"; {note}" if note else ""))
                if pending and args.retry_timeout > args.point_timeout:
                    retried, pending = sweep_groups(graph, pending, literals, work, args.abc, deadline, log,
                                                    1, args.retry_timeout, args.jobs, args.retry_timeout)
                    swept |= retried
                    print(f"netlist_equiv: {len(retried)} points proved by ABC alone within "
                          f"{args.retry_timeout:.0f} s each, {len(pending)} left ({time.monotonic() - started:.0f} s)")
            proved, differing, undecided, note = set(), set(), set(), ""
            if pending:
                proved, differing, undecided, note = run_abc(graph, pending, literals, work, args.abc,
                                                             deadline, log)
            proved |= swept
        if not args.work:
            for name in os.listdir(work):
                os.remove(os.path.join(work, name))
            os.rmdir(work)
        for point in proved:
            status[point], method[point] = "proved", "ABC"
        for point in cut_proved:
            status[point], method[point] = "proved", "exhaustive"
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
    lines += [f"unobservable\t{label}\t{name}" + ("" if master == "port" else f"\t{master}")
              for label, name, master in left_out]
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
