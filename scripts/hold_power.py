#!/usr/bin/env python3
"""Hold-repair cells, power, clock gating and threshold-voltage mix of a routed revision."""

import argparse
import collections
import csv
import gzip
import json
import os
import re
import statistics
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
MEMORY = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DELAY_CELL = re.compile(r"^HB[1-4]xp67_")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")
MEMORY_NAMES = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64")
CLASSES = ("scan neighbour", "input port", "clock crossing", "memory pin", "register to register",
           "no timed path")
STAGES = ("after tree", "global route", "ECO")


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def unescape(name):
    return name.replace("\\", "")


# liberty

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\{)|(\})|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.icg = False
        self.storage = False

    def direction(self, pin):
        base = pin.split("[")[0]
        if base not in self.pins:
            raise InputError(f"cell {self.name} has no pin {pin}")
        return self.pins[base]

    def inputs(self):
        return [pin for pin, way in self.pins.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.pins.items() if way == "output"]

    @property
    def memory(self):
        return bool(MEMORY.match(self.name))

    @property
    def sequential(self):
        return self.storage and not self.icg and not self.memory

    def follows(self):
        """'buffer' or 'inverter' for a one-input cell that passes its input, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.storage:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as source:
            for number, line in enumerate(source, 1):
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                line = re.sub(r"/\*.*?\*/", "", line)
                for match in LIBERTY_ITEM.finditer(line):
                    group, argument, bare, close, attribute, value = match.groups()
                    if group or bare:
                        argument = (argument or "").strip().strip('"')
                        stack.append((group or "", argument))
                        if group == "cell" and len(stack) == 2:
                            cell = cells.setdefault(argument, Cell(argument))
                        elif cell and len(stack) == 3 and group in ("ff", "latch", "statetable", "ff_bank"):
                            cell.storage = True
                    elif close:
                        if not stack:
                            raise InputError(f"{path}:{number}: unbalanced braces")
                        stack.pop()
                        if len(stack) < 2:
                            cell = None
                    elif stack and cell:
                        kind, name = stack[-1]
                        value = value.strip()
                        if kind == "cell" and attribute == "clock_gating_integrated_cell":
                            cell.icg = True
                        elif kind in ("pin", "bus") and len(stack) == 3:
                            if attribute == "direction":
                                cell.pins[name] = value
                            elif attribute == "function" and value:
                                cell.functions[name] = value
                            elif attribute == "clock" and value == "true":
                                cell.clock_pins.add(name)
        if stack:
            raise InputError(f"{path}: ends inside a group ({stack[-1][0]})")
    if not cells:
        raise InputError("no Liberty cell read")
    return cells


# lef and def

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: unreadable SIZE of {macro}")
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise InputError("no cell size in the LEF files")
    return sizes


def read_def_components(path):
    """Master of every component, by name with the DEF's escapes taken off."""
    masters = {}
    declared = None
    text = []
    with open_text(path) as source:
        for line in source:
            stripped = line.strip()
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unreadable component entry: {' '.join(words[:6])}")
        masters[unescape(words[1])] = words[2]
    if len(masters) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} entries, {len(masters)} were read")
    return masters


# gate netlist

TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\"(?:\\.|[^\"])*\"|\S",
    re.S,
)
WIDTH_DECLARATIONS = {"wire", "tri", "supply0", "supply1"}
BEHAVIOUR = {"always", "initial", "reg", "logic", "function", "task", "generate", "parameter", "localparam",
             "defparam", "specify", "module"}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    netlist = Netlist()
    reader = TokenReader(tokens, path)
    if reader.take() != "module":
        raise InputError(f"{path}: does not start with a module")
    netlist.top = unescape(reader.take())
    reader.skip_to(";")
    while True:
        word = reader.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            for name, width in reader.declaration():
                netlist.ports[name] = word
                netlist.widths[name] = width
        elif word in WIDTH_DECLARATIONS:
            for name, width in reader.declaration():
                netlist.widths[name] = width
        elif word == "assign":
            left = reader.expression(netlist)
            reader.expect("=")
            right = reader.expression(netlist)
            reader.expect(";")
            if len(left) != len(right):
                raise InputError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    netlist.aliases[target] = source
        elif re.match(r"[A-Za-z_\\]", word) and word not in BEHAVIOUR and re.match(r"[A-Za-z_\\]", reader.peek()):
            name = unescape(reader.take())
            if reader.peek() == "#":
                raise InputError(f"{path}: parameters on instance {name}; a flat gate netlist was expected")
            reader.expect("(")
            pins = {}
            while reader.peek() != ")":
                reader.expect(".")
                pin = reader.take()
                reader.expect("(")
                bits = [] if reader.peek() == ")" else reader.expression(netlist)
                reader.expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if reader.peek() == ",":
                    reader.take()
            reader.expect(")")
            reader.expect(";")
            if name in netlist.instances:
                raise InputError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (word, pins)
        else:
            raise InputError(f"{path}: unreadable statement at '{word}'")
    if reader.position < len(tokens):
        raise InputError(f"{path}: more than one module; a flat gate netlist was expected")
    if not netlist.instances or not netlist.ports:
        raise InputError(f"{path}: no instances or no port declarations in module {netlist.top}")
    return netlist


class TokenReader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: ends inside a statement")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise InputError(f"{self.path}: '{token}' expected, '{found}' found (token {self.position})")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def declaration(self):
        width = 1
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            width = (high, low)
        names = []
        while True:
            names.append((unescape(self.take()), width))
            separator = self.take()
            if separator == ";":
                return names
            if separator != ",":
                raise InputError(f"{self.path}: unreadable declaration near '{separator}'")

    def expression(self, netlist):
        """Bits of a connection, most significant first; None for a constant bit."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise InputError(f"{self.path}: unreadable concatenation near '{separator}'")
        match = re.match(r"(\d*)'[sS]?[bodhBODH]", token)
        if match:
            return [None] * int(match.group(1) or 1)
        if not re.match(r"[A-Za-z_\\]", token):
            raise InputError(f"{self.path}: unreadable connection '{token}'")
        name = unescape(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        width = netlist.widths.get(name, 1)
        if width == 1:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Graph:
    """Drivers and loads of every net, with the library's view of each cell."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        missing = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if missing:
            raise InputError(f"no Liberty view of {', '.join(missing[:8])}")
        for port, way in netlist.ports.items():
            width = netlist.widths[port]
            bits = [port] if width == 1 else [f"{port}[{i}]" for i in range(min(width), max(width) + 1)]
            for bit in bits:
                net = self.net(bit)
                if way == "input":
                    self.drivers[net] = (None, bit)
                else:
                    self.loads[net].append((None, bit))
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, bit in pins.items():
                if bit is None:
                    continue
                net = self.net(bit)
                if cell.direction(pin) == "output":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, bit):
        seen = set()
        while bit in self.netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = self.netlist.aliases[bit]
        return bit

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def pin_net(self, name, pin):
        bit = self.netlist.instances[name][1].get(pin)
        return None if bit is None else self.net(bit)


# sign-off outputs

def read_power(path):
    rows = {}
    with open_text(path) as source:
        reader = csv.reader(source, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable power figures") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            rows[row[0]] = (row[1], total, leakage)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match:
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unreadable activity '{line}'") from None
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            # the loop that applies the table closes the file
            if line.startswith("foreach "):
                if "::so::activity" in source.read():
                    break
            raise InputError(f"{path}:{number}: unreadable line '{line[:80]}'")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figures(path):
    with open_text(path) as source:
        try:
            figures = json.load(source).get("figures", {})
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "leakage_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_macro_power(path):
    with open_text(path) as source:
        try:
            limits = tomllib.loads(source.read())
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise InputError(f"{path}: no [power.macro_mw] table")
    return table


# clock tree

class ClockTree:
    """Register and macro clock pins traced back through buffers, inverters and gates."""

    def __init__(self, graph):
        self.graph = graph
        self.cells = set()
        self.nets = set()
        self.gate = {}
        self.root = {}
        self.odd = []
        self.memo = {}
        self.sinks = []
        for name, (master, _) in graph.netlist.instances.items():
            cell = graph.cells[master]
            if cell.sequential or cell.memory or cell.icg:
                for pin in sorted(cell.clock_pins):
                    net = graph.pin_net(name, pin)
                    if net is None:
                        continue
                    root, gate = self.trace(net)
                    self.root[name] = root
                    if not cell.icg and name not in self.gate:
                        self.gate[name] = gate
                        self.sinks.append(name)
        self.add_dummy_loads()

    def trace(self, net):
        """(root, nearest gate) of a clock net, marking the tree cells on the way."""
        chain = []
        while net not in self.memo:
            self.nets.add(net)
            driver = self.graph.drivers.get(net)
            if driver is None:
                self.memo[net] = (f"undriven {net}", None)
                self.odd.append(f"clock net {net} has no driver")
                break
            name, pin = driver
            if name is None:
                self.memo[net] = (pin, None)
                break
            cell = self.graph.cell(name)
            if cell.icg:
                self.cells.add(name)
                clock = sorted(cell.clock_pins)
                root, _ = self.trace(self.graph.pin_net(name, clock[0]))
                self.memo[net] = (root, name)
                break
            if cell.follows():
                self.cells.add(name)
                chain.append(net)
                net = self.graph.pin_net(name, cell.inputs()[0])
                continue
            self.memo[net] = (f"{name} ({cell.name})", None)
            self.odd.append(f"clock net {net} is driven by {name} ({cell.name}), not a buffer or gate")
            break
        result = self.memo[net]
        for step in chain:
            self.memo[step] = result
        return result

    def add_dummy_loads(self):
        # buffers that only load a tree net (the tree builder's dummy loads) belong to the tree
        data = []
        for net in list(self.nets):
            for name, pin in self.graph.loads.get(net, []):
                if name is None or name in self.cells:
                    continue
                cell = self.graph.cell(name)
                output = self.graph.pin_net(name, cell.outputs()[0]) if cell.follows() else None
                if cell.follows() and not self.graph.loads.get(output):
                    self.cells.add(name)
                    if output is not None:
                        self.memo.setdefault(output, self.memo[net])
                elif pin not in cell.clock_pins:
                    data.append(f"{name}/{pin}")
        if data:
            self.odd.append(f"clock nets also reach {len(data)} pins that are not clock pins, such as {data[0]}")
        for name in self.graph.netlist.instances:
            if re.match(r"(clkbuf|clkload|macro_clock_buffer)", name) and name not in self.cells:
                self.odd.append(f"{name} is named as a tree cell but reaches no clock pin through buffers")
                self.cells.add(name)

    def cell_gate(self, name):
        """Nearest gate above a tree cell, or None."""
        cell = self.graph.cell(name)
        if cell.icg:
            return name
        net = self.graph.pin_net(name, cell.inputs()[0])
        return self.memo.get(net, (None, None))[1]

    def cell_root(self, name):
        cell = self.graph.cell(name)
        pin = sorted(cell.clock_pins)[0] if cell.icg else cell.inputs()[0]
        return self.memo.get(self.graph.pin_net(name, pin), ("?", None))[0]


def scan_fanin(graph):
    """Nets that reach an SI pin of a register through combinational cells."""
    front = []
    for name, (master, pins) in graph.netlist.instances.items():
        cell = graph.cells[master]
        if cell.sequential and "SI" in pins and pins["SI"] is not None:
            front.append(graph.net(pins["SI"]))
    reached = set()
    while front:
        net = front.pop()
        if net in reached:
            continue
        reached.add(net)
        driver = graph.drivers.get(net)
        if not driver or driver[0] is None:
            continue
        cell = graph.cell(driver[0])
        if cell.storage or cell.memory:
            continue
        for pin in cell.inputs():
            upstream = graph.pin_net(driver[0], pin)
            if upstream is not None:
                front.append(upstream)
    return reached


# timer sessions

def kit_files(platform):
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    macro_lefs = [platform / f"lef/{name}.lef" for name in MEMORY_NAMES]
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        libs += [platform / f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_FF_nldm_220123.lib",
                 platform / f"lib/NLDM/asap7sc7p5t_INVBUF_{vt}_FF_nldm_220122.lib.gz",
                 platform / f"lib/NLDM/asap7sc7p5t_SIMPLE_{vt}_FF_nldm_211120.lib.gz",
                 platform / f"lib/NLDM/asap7sc7p5t_AO_{vt}_FF_nldm_211120.lib.gz",
                 platform / f"lib/NLDM/asap7sc7p5t_OA_{vt}_FF_nldm_211120.lib.gz"]
    macro_libs = [platform / f"lib/NLDM/{name}.lib" for name in MEMORY_NAMES]
    return lefs, macro_lefs, libs, macro_libs


def signoff_copy(args, lib):
    """The sign-off run's own copy of a library where it made one.

    Its copies of the sequential libraries drop the when condition of the
    clock gates' arcs. With the kit's own, a gate whose SE is held at 1 (shift)
    passes no clock, and every register behind it goes untimed.
    """
    copy = args.signoff / "liberty" / str(lib).lstrip("/")
    return copy if copy.is_file() else lib


def run_session(args, mode, sdc, names, index, lefs, libs):
    work = args.work
    stem = f"{mode}_{index}"
    cells = work / f"{stem}_cells.txt"
    cells.write_text("".join(name + "\n" for name in names))
    table = work / f"{stem}.tsv"
    if table.exists():
        table.unlink()
    env = dict(os.environ,
               SCAN_ENABLE_FREE="0",
               HOLD_LEFS=" ".join(map(str, lefs)),
               HOLD_LIBS=" ".join(str(signoff_copy(args, lib)) for lib in libs),
               HOLD_NETLIST=str(args.netlist),
               HOLD_SPEF=str(args.signoff / "parasitics" / "FF.spef"),
               HOLD_SDC=str(sdc),
               HOLD_CELLS=str(cells),
               HOLD_TABLE=str(table))
    log = work / f"{stem}.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.openroad, "-threads", "1", "-exit", "-no_splash", str(HERE / "hold_power.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env,
                                stdin=subprocess.DEVNULL).returncode
    worst = queried = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("hold_power: worst hold "):
            worst = float(line.split()[-1])
        elif line.startswith("hold_power: queried "):
            queried = int(line.split()[2])
    if status != 0 or worst is None or queried != len(names):
        raise InputError(f"the {mode} timer session stopped, see {log}")
    paths = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[1] == "none":
            paths[fields[0]] = None
            continue
        if len(fields) != 10:
            raise InputError(f"{table}:{number}: unreadable path line")
        name, slack, start, start_cell, start_pin, end, end_cell, end_pin, launch, capture = fields
        paths[name] = {"mode": mode, "slack": float(slack) * 1e12, "start": unescape(start),
                       "start_cell": start_cell, "start_pin": start_pin, "end": unescape(end),
                       "end_cell": end_cell, "end_pin": end_pin, "launch": launch, "capture": capture}
    if sorted(paths) != sorted(names):
        raise InputError(f"{table}: the paths do not match the cells asked for")
    return paths, worst


def time_cells(args, mode, sdc, names, lefs, libs):
    """Worst hold path through each cell, in sessions side by side, and the sessions' worst slack."""
    names = sorted(names)
    jobs = max(1, min(args.jobs, len(names)))
    work = [(mode, sdc, names[index::jobs], index) for index in range(jobs)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: run_session(args, *item, lefs, libs), work))
    paths = {}
    for found, _ in results:
        paths.update(found)
    return paths, min(worst for _, worst in results)


def chain_heads(graph, hold):
    """First cell of each chain of hold cells.

    A hold cell whose output has one load, another hold cell, carries exactly
    the paths of that cell, so only the first cell of a chain is timed.
    """
    before = {}
    for name in hold:
        loads = graph.loads.get(graph.pin_net(name, graph.cell(name).outputs()[0]), [])
        if len(loads) == 1 and loads[0][0] in hold:
            before[loads[0][0]] = name
    heads = {}
    for name in hold:
        head = name
        while head in before:
            head = before[head]
        heads[name] = head
    return heads


def path_class(path):
    if path is None:
        return "no timed path"
    if path["end_pin"] == "SI":
        return "scan neighbour"
    if path["start_cell"] == "port":
        return "input port"
    if "-" not in (path["launch"], path["capture"]) and path["launch"] != path["capture"]:
        return "clock crossing"
    if MEMORY.match(path["start_cell"]) or MEMORY.match(path["end_cell"]):
        return "memory pin"
    return "register to register"


# tables

def table(titles, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(line[at])) for line in [titles] + cells) for at in range(len(titles))]
    lines = ["  ".join(str(title).ljust(width) if at < left else str(title).rjust(width)
                       for at, (title, width) in enumerate(zip(titles, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for line in cells:
        lines.append("  ".join(value.ljust(width) if at < left else value.rjust(width)
                               for at, (value, width) in enumerate(zip(line, widths))))
    return lines


def share(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def short_master(master):
    match = SUFFIX.search(master)
    return master[:match.start()] + "_" + match.group(1) if match else master



def mw(watts):
    return watts * 1e3


# inputs

def read_inputs(args):
    lefs, macro_lefs, libs, macro_libs = kit_files(args.platform)
    spef = args.signoff / "parasitics" / "FF.spef"
    paths = [args.netlist, args.layout, args.tree_def, spef, args.func_sdc, args.shift_sdc,
             *lefs, *macro_lefs, *libs, *macro_libs]
    for path in paths + ([args.base_def] if args.base_def else []):
        if not path.is_file():
            raise InputError(f"{path}: no such file")

    design = argparse.Namespace(args=args, spef=spef, lefs=lefs + macro_lefs, libs=libs + macro_libs)
    design.figures = read_figures(args.signoff / "report.json")
    design.macro_mw = read_macro_power(args.limits)
    design.power = read_power(args.signoff / "power" / "instances.tsv")
    design.activity = read_activity(args.signoff / "activity" / "activity.tcl")
    design.cells = read_liberty(libs + macro_libs)
    design.sizes = read_lef_sizes(lefs[1:] + macro_lefs)
    design.netlist = read_netlist(args.netlist)
    design.graph = Graph(design.netlist, design.cells)
    design.layout = read_def_components(args.layout)
    design.tree_layout = read_def_components(args.tree_def)
    design.base_layout = read_def_components(args.base_def) if args.base_def else None

    # netlist, layout and power table describe the same cells
    instances = design.netlist.instances
    design.logical = {name: master for name, master in design.layout.items() if not PHYSICAL.match(master)}
    placed_only = sorted(set(design.logical) - set(instances))
    unplaced = sorted(set(instances) - set(design.logical))
    if placed_only or unplaced:
        raise InputError(f"{args.layout} and {args.netlist} differ: {len(placed_only)} components not in the "
                         f"netlist ({', '.join(placed_only[:3])}), {len(unplaced)} instances not in the DEF "
                         f"({', '.join(unplaced[:3])})")
    resized = [name for name, (master, _) in instances.items() if design.logical[name] != master]
    if resized:
        raise InputError(f"{len(resized)} instances have another master in the DEF, such as {resized[0]}")
    unpowered = sorted(set(design.layout) - set(design.power))
    if unpowered:
        raise InputError(f"{len(unpowered)} components have no row in instances.tsv, such as {unpowered[0]}")
    foreign = sorted(set(design.power) - set(design.layout))
    if foreign:
        raise InputError(f"instances.tsv has {len(foreign)} instances that the DEF does not, such as {foreign[0]}")
    remastered = [name for name, master in design.layout.items() if design.power[name][0] != master]
    if remastered:
        raise InputError(f"instances.tsv gives {remastered[0]} another master than the DEF")
    no_size = sorted({master for master in design.layout.values() if master not in design.sizes})
    if no_size:
        raise InputError(f"no LEF size for {', '.join(no_size[:5])}")
    return design


# hold-repair cells

def find_hold_cells(design):
    hold = {}
    notes = []
    for name, (master, _) in design.netlist.instances.items():
        cell = design.cells[master]
        if name.startswith("hold"):
            if cell.follows() == "buffer" or DELAY_CELL.match(master):
                hold[name] = master
            else:
                notes.append(f"{name} ({master}) is named as a hold cell but is not a buffer")
        elif DELAY_CELL.match(master):
            notes.append(f"{name} ({master}) is a delay cell without a hold name, and is not counted")
    if not hold:
        raise InputError(f"{design.args.netlist}: no hold-repair cell (hold<N>)")

    stage = {}
    changed = collections.Counter()
    for name, master in hold.items():
        if name in design.tree_layout:
            stage[name] = "after tree"
            if design.tree_layout[name] != master:
                changed[short_master(design.tree_layout[name]), short_master(master)] += 1
        elif design.base_layout is not None and name not in design.base_layout:
            stage[name] = "ECO"
        else:
            stage[name] = "global route"
    if changed:
        listing = ", ".join(f"{before} to {after} {count}" for (before, after), count in changed.most_common())
        notes.append(f"{sum(changed.values())} hold cells of the tree's layout have another master now: {listing}")
    gone = sorted(name for name in design.tree_layout if name.startswith("hold") and name not in design.layout)
    if gone:
        notes.append(f"{len(gone)} hold cells of the tree's layout are gone from the final one, such as {gone[0]}")
    return hold, stage, notes


def hold_paths(design, hold):
    """Worst hold path at FF through each hold cell, and what was timed where."""
    args = design.args
    graph = design.graph
    heads = chain_heads(graph, hold)
    args.work.mkdir(parents=True, exist_ok=True)
    found, func_worst = time_cells(args, "func", args.func_sdc, set(heads.values()), design.lefs, design.libs)
    paths = {name: found[heads[name]] for name in hold}

    # shift paths are timed only where func leaves the SI pins untimed
    reaching = scan_fanin(graph)
    scan_cells = {name for name in hold if graph.pin_net(name, graph.cell(name).outputs()[0]) in reaching}
    func_si = sum(1 for name in scan_cells if paths[name] and paths[name]["end_pin"] == "SI")
    if func_si:
        shift_cells = {name for name in scan_cells if paths[name] is None}
    else:
        shift_cells = scan_cells
    shift_worst = None
    from_shift = 0
    if shift_cells:
        found, shift_worst = time_cells(args, "shift", args.shift_sdc, {heads[name] for name in shift_cells},
                                        design.lefs, design.libs)
        for name in shift_cells:
            other = found[heads[name]]
            if other is not None and (paths[name] is None or other["slack"] < paths[name]["slack"]):
                paths[name] = other
                from_shift += 1
    timing = argparse.Namespace(queries=len(set(heads.values())), func_worst=func_worst, shift_worst=shift_worst,
                                scan_cells=len(scan_cells), func_si=func_si, shift_cells=len(shift_cells),
                                from_shift=from_shift)
    return paths, timing


def hold_section(design):
    args = design.args
    sizes = design.sizes
    hold, stage, notes = find_hold_cells(design)
    paths, timing = hold_paths(design, hold)
    kind = {name: path_class(path) for name, path in paths.items()}

    area = sum(sizes[master] for master in hold.values())
    logic_area = sum(sizes[master] for master in design.logical.values() if not MEMORY.match(master))
    lines = [f"1. Hold-repair cells: {len(hold)} cells, {area:.2f} um2, "
             f"{share(area, logic_area)} of the {logic_area:.2f} um2 of standard cells", ""]

    rows = []
    for name in CLASSES:
        members = [cell for cell in hold if kind[cell] == name]
        slacks = [paths[cell]["slack"] for cell in members if paths[cell]]
        rows.append([name, len(members), f"{sum(sizes[hold[cell]] for cell in members):.2f}",
                     *[sum(1 for cell in members if stage[cell] == step) for step in STAGES],
                     f"{min(slacks):.1f}" if slacks else "-",
                     f"{statistics.median(slacks):.1f}" if slacks else "-"])
    slacks = [path["slack"] for path in paths.values() if path]
    rows.append(["total", len(hold), f"{area:.2f}",
                 *[sum(1 for cell in hold if stage[cell] == step) for step in STAGES],
                 f"{min(slacks):.1f}" if slacks else "-", f"{statistics.median(slacks):.1f}" if slacks else "-"])
    lines += table(["class", "cells", "area um2", *STAGES, "min slack ps", "median slack ps"], rows)
    lines.append("")

    masters = sorted(set(hold.values()), key=lambda master: (-list(hold.values()).count(master), master))
    rows = []
    for step in STAGES:
        for name in CLASSES:
            members = [cell for cell in hold if kind[cell] == name and stage[cell] == step]
            if members:
                rows.append([step, name, *[sum(1 for cell in members if hold[cell] == master) for master in masters],
                             f"{sum(sizes[hold[cell]] for cell in members):.2f}"])
    rows.append(["total", "", *[list(hold.values()).count(master) for master in masters], f"{area:.2f}"])
    lines += table(["stage", "class", *[short_master(master) for master in masters], "area um2"], rows, left=2)
    lines.append("")

    signoff = design.figures.get("hold_slack_func_FF_ns")
    compared = "" if signoff is None else f", the sign-off run's {signoff * 1e3:.2f} ps"
    copies = [lib.name for lib in design.libs if signoff_copy(args, lib) != lib]
    copied = f", with the sign-off run's own copy of {', '.join(copies)}" if copies else ""
    lines += [
        "A cell is placed after tree when the layout written after the clock-tree stage has it, at global",
        "route when it came later in the base flow, and in the ECO when the base revision's routed layout",
        "lacks it. Its class and slack are those of the worst hold path through its output at FF, the",
        "first class that fits in the order of the table. A cell in a chain, whose output drives only the",
        f"next hold cell, shares the paths of the chain's first cell, so {timing.queries} paths were timed.",
        "",
        f"Timing: {design.spef}, {args.func_sdc.name}, propagated clocks and OCV{copied}.",
        f"Worst hold slack {timing.func_worst:.2f} ps{compared}.",
    ]
    scan_held = re.search(r"set_case_analysis\s+0\s+\[get_ports\s+scan_en\]", args.func_sdc.read_text())
    held = "holds scan_en at 0 by case analysis" if scan_held else "leaves scan_en free"
    signoff = design.figures.get("hold_slack_shift_FF_ns")
    shift_compared = "" if signoff is None else f", the sign-off run's {signoff * 1e3:.2f} ps"
    if timing.func_si:
        lines.append(f"{args.func_sdc.name} {held}, and the timer still checks hold at the SI pins there: the worst")
        lines.append(f"path of {timing.func_si} of the {timing.scan_cells} hold cells whose fan-out reaches an SI "
                     f"pin ends at one.")
        if timing.shift_cells:
            lines.append(f"{timing.shift_cells} of them had no path in func and were timed with "
                         f"{args.shift_sdc.name} ({timing.from_shift} paths found, worst slack "
                         f"{timing.shift_worst:.2f} ps{shift_compared}).")
        else:
            lines.append(f"{args.shift_sdc.name} was not needed.")
    elif timing.scan_cells:
        lines.append(f"{args.func_sdc.name} {held}, and no SI pin is timed there, so the {timing.scan_cells} hold cells")
        lines.append(f"whose fan-out reaches an SI pin were timed with {args.shift_sdc.name} too, and the worse of "
                     f"the two paths taken ({timing.from_shift} from shift, worst slack {timing.shift_worst:.2f} ps"
                     f"{shift_compared}).")
    else:
        lines.append("No hold cell reaches an SI pin.")
    if design.spef.stat().st_mtime < args.netlist.stat().st_mtime:
        notes.append(f"{design.spef} is older than the netlist")
    lines += [f"note: {note}" for note in notes]
    lines.append("")

    figures = {
        "hold_cells": len(hold),
        "hold_cells_area_um2": round(area, 4),
        "hold_cells_by_class": {name: sum(1 for cell in hold if kind[cell] == name) for name in CLASSES},
        "hold_cells_by_stage": {step: sum(1 for cell in hold if stage[cell] == step) for step in STAGES},
        "hold_cells_by_master": dict(collections.Counter(hold.values())),
        "worst_hold_slack_ps": round(timing.func_worst, 3),
        "hold_cells_timed_in_shift": timing.from_shift,
    }
    return lines, figures, hold


# power

def power_groups(design, hold, tree):
    group = {}
    macros = collections.Counter()
    notes = []
    for name, (master, _, _) in design.power.items():
        if name not in design.netlist.instances:
            group[name] = "fill, decap and tap"
            continue
        cell = design.cells[master]
        if name in hold:
            group[name] = "hold-repair cells"
        elif cell.memory:
            group[name] = "memories, Liberty"
            macros[master] += 1
        elif name in tree.cells:
            group[name] = "clock tree"
        elif cell.sequential:
            group[name] = "registers"
        elif cell.icg:
            group[name] = "clock tree"
            notes.append(f"gate {name} reaches no clock pin")
        else:
            group[name] = "combinational logic"
    return group, macros, notes


def power_section(design, hold, tree):
    args = design.args
    figures = design.figures
    group, macros, notes = power_groups(design, hold, tree)
    unknown = sorted(set(macros) - set(design.macro_mw))
    if unknown:
        raise InputError(f"{args.limits}: [power.macro_mw] has no power for {', '.join(unknown)}")
    fixed = sum(design.macro_mw[master] * count for master, count in macros.items())

    total = collections.Counter()
    leakage = collections.Counter()
    count = collections.Counter()
    for name, (_, watts, leaking) in design.power.items():
        total[group[name]] += mw(watts)
        leakage[group[name]] += mw(leaking)
        count[group[name]] += 1
    listed = sum(total.values())
    grand = listed + fixed
    faults = []
    if abs(grand - figures["power_mw"]) > args.tolerance_mw:
        faults.append(f"power: {grand:.3f} mW here against the sign-off's {figures['power_mw']:.3f} mW, "
                      f"more than {args.tolerance_mw} mW apart")

    lines = [f"2. Power of the workload at TT, from {args.signoff / 'power/instances.tsv'}", ""]
    order = ["clock tree", "registers", "combinational logic", "hold-repair cells", "memories, Liberty"]
    rows = [[name, count[name], f"{total[name]:.3f}", share(total[name], grand), f"{leakage[name]:.3f}"]
            for name in order]
    rows.append(["memories, fixed", sum(macros.values()), f"{fixed:.3f}", share(fixed, grand), "-"])
    name = "fill, decap and tap"
    rows.append([name, count[name], f"{total[name]:.3f}", share(total[name], grand), f"{leakage[name]:.3f}"])
    rows.append(["total", len(design.power), f"{grand:.3f}", share(grand, grand), f"{sum(leakage.values()):.3f}"])
    lines += table(["group", "cells", "power mW", "share", "leakage mW"], rows)
    lines.append("")

    listing = ", ".join(f"{number} {master} at {design.macro_mw[master]:g} mW"
                        for master, number in sorted(macros.items()))
    memories = total["memories, Liberty"] + fixed
    logic = grand - memories
    lines += [
        f"instances.tsv sums to {listed:.3f} mW and the sign-off's figure is {figures['power_mw']:.3f} mW. The "
        f"difference, {figures['power_mw'] - listed:.3f} mW,",
        f"is the fixed macro power of [power.macro_mw] in {args.limits.name}, {fixed:.3f} mW for {listing}.",
        f"The memories take {memories:.3f} mW in all (sign-off macro_power_mw {figures['macro_power_mw']:.3f}).",
        f"The hold-repair cells take {share(total['hold-repair cells'], grand)} of the power and "
        f"{share(total['hold-repair cells'], logic)} of the {logic:.3f} mW of the standard cells.",
        f"The sign-off's own split is clock {figures['clock_power_mw']:.3f}, sequential "
        f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f} and "
        f"leakage {figures['leakage_power_mw']:.3f} mW.",
        "The clock tree is every buffer, inverter and gate whose output reaches a register or macro clock",
        f"pin through buffers only, traced in the netlist: {len(tree.cells)} cells, "
        f"{sum(1 for name in tree.cells if design.graph.cell(name).icg)} of them gates.",
    ]
    lines += [f"FAIL {fault}" for fault in faults]
    lines += [f"note: {note}" for note in tree.odd + notes]
    lines.append("")

    result = {
        "power_mw": round(grand, 4),
        "signoff_power_mw": figures["power_mw"],
        "clock_tree_mw": round(total["clock tree"], 4),
        "registers_mw": round(total["registers"], 4),
        "combinational_mw": round(total["combinational logic"], 4),
        "hold_cells_mw": round(total["hold-repair cells"], 4),
        "memories_mw": round(memories, 4),
        "memories_liberty_mw": round(total["memories, Liberty"], 4),
        "memories_fixed_mw": round(fixed, 4),
        "physical_mw": round(total["fill, decap and tap"], 4),
        "leakage_mw": round(sum(leakage.values()), 4),
        "hold_cells_power_share_pct": round(100.0 * total["hold-repair cells"] / grand, 4),
    }
    return lines, result, faults


# clock gating

def gating_section(design, tree):
    graph = design.graph
    power = design.power
    activity = design.activity
    behind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    ungated = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in tree.sinks:
        if not graph.cell(name).sequential:
            continue
        gate = tree.gate[name]
        if gate is None:
            ungated[tree.root[name]][0] += 1
            ungated[tree.root[name]][1] += mw(power[name][1])
        else:
            behind[gate][0] += 1
            behind[gate][1] += mw(power[name][1])
    for name in tree.cells:
        if graph.cell(name).icg:
            continue
        gate = tree.cell_gate(name)
        if gate is None:
            ungated[tree.cell_root(name)][2] += 1
            ungated[tree.cell_root(name)][3] += mw(power[name][1])
        else:
            behind[gate][2] += mw(power[name][1])

    gates = sorted(name for name in design.netlist.instances if graph.cell(name).icg)
    rows = []
    for name in gates:
        for pin in ("ENA", "GCLK"):
            if f"{name}.{pin}" not in activity:
                raise InputError(f"activity.tcl has no activity for {name}.{pin}")
        flops, registers, buffers = behind[name]
        rows.append([name, name.split(".")[0], tree.root.get(name, "?"), flops,
                     f"{activity[name + '.ENA'][1]:.4f}", f"{activity[name + '.GCLK'][0]:.4g}",
                     f"{registers:.4f}", f"{buffers:.4f}", f"{mw(power[name][1]):.4f}"])
    lines = [f"3. Clock gating: {len(gates)} gates", ""]
    lines += table(["gate", "unit", "clock", "flops", "ENA duty", "GCLK toggles/s", "registers mW", "tree mW",
                    "gate mW"], rows, left=3)
    lines.append("")
    rows = [[root, values[0], f"{values[1]:.4f}", values[2], f"{values[3]:.4f}"]
            for root, values in sorted(ungated.items())]
    lines += table(["clock, no gate", "flops", "registers mW", "tree cells", "tree mW"], rows)
    lines += [
        "",
        "A flop counts behind the nearest gate above its clock pin, through the tree's buffers. The tree",
        "cells of a clock without a gate are its buffers above the gates and to the ungated flops and macros.",
        "",
    ]
    return lines, {"clock_gates": len(gates),
                   "ungated_flops": {root: values[0] for root, values in sorted(ungated.items())}}


# threshold-voltage mix

def vt_section(design):
    args = design.args
    cells = collections.Counter()
    area = collections.Counter()
    leakage = collections.Counter()
    for name, master in design.layout.items():
        if MEMORY.match(master) or PHYSICAL.match(master):
            continue
        match = SUFFIX.search(master)
        if not match or match.group(1) not in FLAVOURS:
            raise InputError(f"{args.layout}: no threshold-voltage suffix on {master}")
        flavour = FLAVOURS[match.group(1)]
        cells[flavour] += 1
        area[flavour] += design.sizes[master]
        leakage[flavour] += mw(design.power[name][2])
    counted = sum(cells.values())
    slvt = 100.0 * cells["SLVT"] / counted

    # the project's own count on the same layout
    script = subprocess.run([sys.executable, str(HERE / "slvt_share"), str(args.layout)],
                            capture_output=True, text=True)
    found = re.search(r"SLVT is ([\d.]+)% of the cells", script.stdout)
    counted_there = re.search(r"(\d+) standard cells", script.stdout)
    if script.returncode not in (0, 1) or not found or not counted_there:
        raise InputError(f"slvt_share could not read {args.layout}: {script.stdout.strip()[-200:]}")
    faults = []
    if abs(float(found.group(1)) - slvt) > 0.005 or int(counted_there.group(1)) != counted:
        faults.append(f"SLVT share {slvt:.2f}% of {counted} cells here, slvt_share {found.group(1)}% "
                      f"of {counted_there.group(1)}")

    total_area = sum(area.values())
    total_leakage = sum(leakage.values())
    rows = [[flavour, cells[flavour], share(cells[flavour], counted), f"{area[flavour]:.2f}",
             share(area[flavour], total_area), f"{leakage[flavour]:.4f}", share(leakage[flavour], total_leakage)]
            for flavour in ("RVT", "LVT", "SLVT")]
    rows.append(["total", counted, share(counted, counted), f"{total_area:.2f}", share(total_area, total_area),
                 f"{total_leakage:.4f}", share(total_leakage, total_leakage)])
    lines = [f"4. Threshold-voltage mix of {args.layout}", ""]
    lines += table(["flavour", "cells", "share", "area um2", "share", "leakage mW", "share"], rows)
    lines += [
        "",
        "Cells are the DEF's components with a threshold-voltage suffix, without fill, decap and tap cells",
        f"and without macros, as slvt_share counts them. It gives {found.group(1)}% of {counted_there.group(1)} "
        f"cells on the same DEF.",
    ]
    lines += [f"FAIL {fault}" for fault in faults]
    return lines, {"slvt_share": round(slvt, 4), "standard_cells": counted}, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="routed gate netlist")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed DEF of the same revision")
    parser.add_argument("--tree-def", type=Path, required=True, help="DEF written after the clock-tree stage")
    parser.add_argument("--base-def", type=Path, help="base revision's routed DEF, for an ECO revision")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with [power.macro_mw]")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--func-sdc", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--shift-sdc", type=Path, default=ROOT / "constraints/shift.sdc")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions side by side, one thread each")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs takes 1 to 4")

    try:
        design = read_inputs(args)
        tree = ClockTree(design.graph)
        hold_lines, hold_figures, hold = hold_section(design)
        power_lines, power_figures, power_faults = power_section(design, hold, tree)
        gating_lines, gating_figures = gating_section(design, tree)
        vt_lines, vt_figures, vt_faults = vt_section(design)
    except InputError as error:
        print(f"hold_power: {error}", file=sys.stderr)
        return 2

    lines = [f"netlist: {args.netlist}", f"layout: {args.layout}", f"layout after the tree: {args.tree_def}"]
    if args.base_def:
        lines.append(f"base revision's layout: {args.base_def}")
    lines += [f"sign-off run: {args.signoff}", ""]
    lines += hold_lines + power_lines + gating_lines + vt_lines
    faults = power_faults + vt_faults
    figures = {"netlist": str(args.netlist), **hold_figures, **power_figures, **gating_figures, **vt_figures,
               "faults": faults}

    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(figures, indent=2) + "\n")
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
