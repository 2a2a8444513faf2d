import gzip
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from eco_patch import Model, Netlist, compile_function, read_liberty  # noqa: E402
from spares import SPARE_LOGIC  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SOURCES = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}"
           for vt in ("LVT", "RVT")
           for group, date, suffix in (("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"),
                                       ("SIMPLE", "211120", ".gz"), ("AO", "211120", ".gz"),
                                       ("OA", "211120", ".gz"))]
CELL = re.compile(r"^[ \t]*cell[ \t]*\(\s*\"?(\w+)\"?\s*\)", re.M)

TIE = "TIELOx1_ASAP7_75t_L"
BASE_CELLS = ["ICGx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R",
              "XOR2xp5_ASAP7_75t_R"]
PATCH_CELLS = ["AO21x1_ASAP7_75t_L", "NAND3xp33_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"]
INV, NAND2, NOR2, XOR2 = (SPARE_LOGIC[kind] for kind in ("inv", "nand2", "nor2", "xor2"))
HOLD = "HB1xp67_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_L"

GATE = "u_mb_ctrl.u_cg.u_icg"
REG_A = "u_mb_ctrl.a$_DFF_P_"
REG_B = "u_mb_ctrl.b$_DFF_P_"
REG_C0 = "u_mb_ctrl.cnt[0]$_DFFE_PP_"
REG_C1 = "u_mb_ctrl.cnt[1]$_DFFE_PP_"
REG_NEW = "u_mb_ctrl.seen$_DFF_P_"


def pool_cells():
    with open(os.path.join(ROOT, "flow/spare_pool.tsv")) as stream:
        return [line.split()[1] for line in stream if line.strip() and not line.startswith("#")]


# platform liberty cut down to the cells used here

@pytest.fixture(scope="session")
def liberty(tmp_path_factory):
    wanted = set(BASE_CELLS + PATCH_CELLS + pool_cells() + list(SPARE_LOGIC.values()) + [TIE])
    header = None
    blocks = {}
    for name in SOURCES:
        path = os.path.join(NLDM, name)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(CELL.finditer(text))
        assert starts, f"{path} holds no cell"
        if header is None:
            header = text[:starts[0].start()]
        end = text.rindex("}")
        for match, following in zip(starts, starts[1:] + [None]):
            if match.group(1) in wanted and match.group(1) not in blocks:
                blocks[match.group(1)] = text[match.start():following.start() if following else end]
    assert wanted <= set(blocks), f"no liberty under {NLDM} holds {sorted(wanted - set(blocks))}"
    path = tmp_path_factory.mktemp("liberty") / "cells.lib"
    path.write_text(header + "".join(blocks[name] for name in sorted(blocks)) + "}\n")
    return str(path)


@pytest.fixture(scope="session")
def library(liberty):
    return read_liberty([liberty])


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def failed(result, message):
    return result.returncode != 0 and message in result.stdout + result.stderr


# netlists laid out as synthesis writes them

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def block(master, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
    return f"  {master} {escaped(name)} (\n{body}\n  );\n"


def base_netlist(clock_gate=True):
    ports = [("input", "clk"), ("input", "en"), ("input", "scan_en"), ("input", "start"),
             ("output", "y"), ("output", "z")]
    wires = ["gclk_lvl", "gclk_mb", "qa", "qb", "qc0", "qc1", "ql", "da", "db", "dc0", "dc1", "dl"]
    cells = [block("ICGx1_ASAP7_75t_R", "u_lvl_out.u_gate.u_icg",
                   [("GCLK", "gclk_lvl"), ("CLK", "clk"), ("ENA", "en"), ("SE", "scan_en")])]
    if clock_gate:
        cells.append(block("ICGx1_ASAP7_75t_R", GATE,
                           [("GCLK", "gclk_mb"), ("CLK", "clk"), ("ENA", "en"), ("SE", "scan_en")]))
    for name, output, data in ((REG_A, "qa", "da"), (REG_B, "qb", "db"), (REG_C0, "qc0", "dc0"),
                               (REG_C1, "qc1", "dc1")):
        cells.append(block("DFFHQNx1_ASAP7_75t_R", name, [("QN", output), ("CLK", "gclk_mb"), ("D", data)]))
    cells.append(block("DFFHQNx1_ASAP7_75t_R", "u_lvl_out.v$_DFF_P_", [("QN", "ql"), ("CLK", "gclk_lvl"), ("D", "dl")]))
    cells += [block("INVx1_ASAP7_75t_R", "_100_", [("Y", "da"), ("A", "start")]),
              block("NAND2xp5_ASAP7_75t_R", "_101_", [("Y", "db"), ("A", "qa"), ("B", "start")]),
              block("XOR2xp5_ASAP7_75t_R", "_102_", [("Y", "dc0"), ("A", "qa"), ("B", "qb")]),
              block("INVx1_ASAP7_75t_R", "_103_", [("Y", "dc1"), ("A", "qc0")]),
              block("INVx1_ASAP7_75t_R", "_104_", [("Y", "y"), ("A", "qc1")]),
              block("NAND2xp5_ASAP7_75t_R", "_105_", [("Y", "dl"), ("A", "ql"), ("B", "qb")]),
              block("INVx1_ASAP7_75t_R", "_106_", [("Y", "z"), ("A", "ql")])]
    lines = [f"module imr({', '.join(name for _, name in ports)});"]
    lines += [f"  {kind} {name};" for kind, name in ports] + [f"  wire {wire};" for wire in wires]
    return "\n".join(lines) + "\n" + "".join(cells) + "endmodule\n"


def pool_text(rows):
    lines = ["# kind\tcell\tneed\tpool"] + ["\t".join(map(str, row)) for row in rows]
    return "\n".join(lines) + "\n"


def declared_nets(text):
    names = set()
    for statement in re.findall(r"^\s*(?:input|output|wire)\b([^;]*);", text, flags=re.M):
        names.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", statement)))
    return {name.lstrip("\\") for name in names}


def add_spares(tmp_path, liberty, rows, netlist=None, name="spares"):
    source = tmp_path / f"{name}_base.v"
    source.write_text(netlist if netlist is not None else base_netlist())
    pool = tmp_path / f"{name}_pool.tsv"
    pool.write_text(pool_text(rows))
    output = tmp_path / f"{name}.v"
    return run("spares.py", source, pool, "--liberty", liberty, "-o", output), source, output


# spares.py

SMALL_POOL = [("inv", INV, 1, 3), ("nand2", NAND2, 2, 4), ("nor2", NOR2, 0, 2), ("xor2", XOR2, 1, 2),
              ("hold", HOLD, 0, 1), ("flop", FLOP, 1, 2)]


def spare_name(kind, index):
    return f"spare_{'dff' if kind == 'flop' else kind}_{index}"


def test_spares_adds_the_pool(tmp_path, liberty, library):
    result, source, output = add_spares(tmp_path, liberty, SMALL_POOL)
    assert result.returncode == 0, result.stderr
    base = Netlist(str(source)).instances
    netlist = Netlist(str(output))
    instances = netlist.instances
    Model(netlist, library)

    # names and masters
    expected = {spare_name(kind, index): cell for kind, cell, _, count in SMALL_POOL for index in range(count)}
    spares = {name: master for name, (master, _) in instances.items()
              if name.startswith("spare_") and not name.startswith("spare_tie_")}
    assert spares == expected
    ties = {name: connections for name, (master, connections) in instances.items() if name.startswith("spare_tie_")}
    assert sorted(ties) == [f"spare_tie_{index}" for index in range(len(ties))]
    assert all(instances[name][0] == TIE for name in ties)
    tie_nets = {connections["L"][0]: name for name, connections in ties.items()}
    assert len(tie_nets) == len(ties)

    # the base is kept as it was
    assert all(instances[name] == value for name, value in base.items())
    assert len(instances) == len(base) + len(spares) + len(ties)

    # inputs on the group's tie, clocks on the gate, outputs alone
    loads = Counter(net for _, connections in instances.values() for nets in connections.values() for net in nets)
    served = Counter()
    tied = Counter()
    for name, master in spares.items():
        cell = library[master]
        connections = instances[name][1]
        assert set(connections) == set(cell.directions) - {"IQ", "IQN"}
        groups = set()
        for pin, nets in connections.items():
            net = nets[0]
            if cell.directions[pin] == "output":
                assert loads[net] == 1, f"{name}/{pin} shares {net}"
            elif pin in cell.clocks:
                assert net == "gclk_mb", f"{name}/{pin} is on {net}"
            else:
                assert net in tie_nets, f"{name}/{pin} is on {net}"
                groups.add(net)
                tied[net] += 1
        assert len(groups) == 1, f"{name} spans ties {groups}"
        served[groups.pop()] += 1
    assert set(served) == set(tie_nets)
    assert max(served.values()) <= 6
    assert all(loads[net] == tied[net] + 1 for net in tie_nets)

    # every net is declared
    text = output.read_text()
    used = {net for net in loads if not net.startswith("const")}
    assert used <= declared_nets(text)
    assert text.count("endmodule") == 1


def test_spares_takes_the_committed_pool(tmp_path, liberty):
    with open(os.path.join(ROOT, "flow/spare_pool.tsv")) as stream:
        rows = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    result, _, output = add_spares(tmp_path, liberty, rows)
    assert result.returncode == 0, result.stderr
    masters = Counter(master for name, (master, _) in Netlist(str(output)).instances.items()
                      if name.startswith("spare_") and not name.startswith("spare_tie_"))
    assert masters == Counter({cell: int(count) for _, cell, _, count in rows})
    for kind, cell, need, count in rows:
        assert int(count) >= 2 * int(need)
        if kind in SPARE_LOGIC:
            assert cell == SPARE_LOGIC[kind], f"the remap maps {kind} to {SPARE_LOGIC[kind]}, the pool holds {cell}"
    assert set(SPARE_LOGIC) <= {kind for kind, *_ in rows}


@pytest.mark.parametrize("case", ["short pool", "no clock gate", "unknown cell", "spares present"])
def test_spares_refuses(tmp_path, liberty, case):
    rows = list(SMALL_POOL)
    netlist = base_netlist()
    message = {"short pool": "under twice the need", "no clock gate": f"no instance {GATE}",
               "unknown cell": "no liberty holds NAND2x7_ASAP7_75t_L", "spares present": "already holds spare"}[case]
    if case == "short pool":
        rows[1] = ("nand2", NAND2, 3, 5)
    elif case == "no clock gate":
        netlist = base_netlist(clock_gate=False)
    elif case == "unknown cell":
        rows[1] = ("nand2", "NAND2x7_ASAP7_75t_L", 2, 4)
    else:
        first, _, _ = add_spares(tmp_path, liberty, rows, name="first")
        assert first.returncode == 0, first.stderr
        netlist = (tmp_path / "first.v").read_text()
    result, _, output = add_spares(tmp_path, liberty, rows, netlist=netlist)
    assert failed(result, message), result.stdout + result.stderr
    assert not output.exists()


# spare_remap.py

PATCH = f"""# changed pins 2, new registers 1, cone cells 3
# changed\t{REG_C0}\tD
# changed\t{REG_C1}\tD
flop\t{REG_NEW}\tSDFHx1_ASAP7_75t_R\tgate:{GATE}:GCLK
pin\t{REG_NEW}\tD\tnet:eco_net_0
pin\t{REG_NEW}\tQN\tnet:eco_net_1
cell\teco_0\tAO21x1_ASAP7_75t_L
pin\teco_0\tA1\tregister:{REG_A}:QN
pin\teco_0\tA2\tregister:{REG_B}:QN
pin\teco_0\tB\tnet:eco_net_1
pin\teco_0\tY\tnet:eco_net_0
cell\teco_1\tXOR2xp5_ASAP7_75t_R
pin\teco_1\tA\tnet:eco_net_0
pin\teco_1\tB\tregister:{REG_C1}:QN
pin\teco_1\tY\tnet:eco_net_2
cell\teco_2\tNAND3xp33_ASAP7_75t_R
pin\teco_2\tA\tnet:eco_net_2
pin\teco_2\tB\tregister:{REG_A}:QN
pin\teco_2\tC\tnet:eco_net_1
pin\teco_2\tY\tnet:eco_net_3
rewire\t{REG_C0}\tD\tnet:eco_net_3
rewire\t{REG_C1}\tD\tregister:{REG_B}:QN
"""
LEAVES = [f"register:{REG_A}:QN", f"register:{REG_B}:QN", f"register:{REG_C1}:QN", f"flop:{REG_NEW}:QN"]
ENDS = [f"flop:{REG_NEW}:D", f"rewire:{REG_C0}:D", f"rewire:{REG_C1}:D"]
REFERENCES = {**{key: key for key in LEAVES[:3]}, LEAVES[3]: "net:eco_net_1"}

# the patch's cones on the spare types, as synthesis writes them
MAPPED = """module cone({ports});
{declarations}
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  assign {c1} = {b};
  NAND2x1_ASAP7_75t_L _010_ (
    .Y(_001_),
    .A({a}),
    .B({b})
  );
  INVx1_ASAP7_75t_L _011_ (
    .Y(_002_),
    .A({q})
  );
  NAND2x1_ASAP7_75t_L _012_ (
    .Y({new}),
    .A(_001_),
    .B(_002_)
  );
  XOR2x1_ASAP7_75t_L _013_ (
    .Y(_003_),
    .A({new}),
    .B({c})
  );
  NAND2x1_ASAP7_75t_L _014_ (
    .Y(_004_),
    .A({a}),
    .B({q})
  );
  INVx1_ASAP7_75t_L _015_ (
    .Y(_005_),
    .A(_004_)
  );
  NAND2x1_ASAP7_75t_L _016_ (
    .Y({c0}),
    .A(_003_),
    .B(_005_)
  );
endmodule
"""


def read_patch(text):
    cells = {}
    pins = defaultdict(dict)
    flops = {}
    rewires = []
    for line in text.splitlines():
        fields = line.split("\t")
        if line.startswith("#") or not line.strip():
            continue
        if fields[0] == "cell":
            cells[fields[1]] = fields[2]
        elif fields[0] == "pin":
            pins[fields[1]][fields[2]] = fields[3]
        elif fields[0] == "flop":
            flops[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "rewire":
            rewires.append((fields[1], fields[2], fields[3]))
        else:
            raise AssertionError(f"cannot read {line!r}")
    return cells, pins, flops, rewires


def patterns(names):
    width = 1 << len(names)
    mask = (1 << width) - 1
    values = {}
    for index, name in enumerate(names):
        values[name] = sum(1 << row for row in range(width) if row >> index & 1)
    return values, mask


def simulate(cells, pins, library, values, mask):
    values = dict(values)
    pending = dict(cells)
    while pending:
        progress = False
        for name, master in list(pending.items()):
            cell = library[master]
            inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
            if not all(pins[name][pin] in values for pin in inputs):
                continue
            vector = [values[pins[name][pin]] for pin in inputs]
            for pin, function in cell.functions.items():
                if cell.directions[pin] == "output" and pin in pins[name]:
                    values[pins[name][pin]] = compile_function(function, inputs)(vector, mask)
            del pending[name]
            progress = True
        assert progress, f"cells {sorted(pending)} wait on nets nothing drives"
    return values


def patch_values(library):
    cells, pins, _, rewires = read_patch(PATCH)
    leaves, mask = patterns([REFERENCES[key] for key in LEAVES])
    values = simulate(cells, pins, library, leaves, mask)
    ends = {f"flop:{REG_NEW}:D": values[pins[REG_NEW]["D"]]}
    for register, pin, reference in rewires:
        ends[f"rewire:{register}:{pin}"] = values[reference]
    return leaves, mask, ends


def evaluate_assignments(text, values, mask):
    values = dict(values)
    pending = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]*);", text, flags=re.M))
    while pending:
        progress = False
        for net, expression in list(pending.items()):
            assert re.fullmatch(r"[\w\s~&|^()]+", expression), f"cannot evaluate {expression!r}"
            names = re.findall(r"[A-Za-z_]\w*", expression)
            if not all(name in values for name in names):
                continue
            python = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", expression)
            values[net] = eval(python, {"values": values}) & mask
            del pending[net]
            progress = True
        assert progress, f"assignments {sorted(pending)} wait on nets nothing drives"
    return values


def read_ends(work):
    leaves = {}
    outputs = {}
    for line in (work / "ends.tsv").read_text().splitlines():
        kind, port, key = line.split("\t")
        (leaves if kind in ("leaf", "tap") else outputs)[key] = port
    return leaves, outputs


def tap_ports(work):
    """Ports that stand for a spare inverter beside a register: they carry the register's output inverted."""
    return {line.split("\t")[1] for line in (work / "ends.tsv").read_text().splitlines() if line.startswith("tap\t")}


def leaf_value(work, leaves):
    """The mapped module's name for each leaf's own value: a tap port is inverted back first."""
    taps = tap_ports(work)
    return {key: f"{port}_v" if port in taps else port for key, port in leaves.items()}


def write_cone(tmp_path, liberty, patch=PATCH):
    path = tmp_path / "patch.tsv"
    path.write_text(patch)
    work = tmp_path / "remap"
    result = run("spare_remap.py", "cone", path, "--liberty", liberty, "--period", 500, "--work", work)
    return result, path, work


def test_cone_computes_the_patch(tmp_path, liberty, library):
    result, _, work = write_cone(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    leaves, outputs = read_ends(work)
    assert sorted(leaves) == sorted(LEAVES)
    assert sorted(outputs) == sorted(ENDS)

    # the module's ends
    text = (work / "cone.v").read_text()
    header = re.search(r"module\s+cone\s*\(([^)]*)\);", text)
    assert sorted(header.group(1).replace(" ", "").split(",")) == sorted(list(leaves.values()) + list(outputs.values()))
    assert set(re.findall(r"^\s*input\s+(\w+);", text, flags=re.M)) == set(leaves.values())
    assert set(re.findall(r"^\s*output\s+(\w+);", text, flags=re.M)) == set(outputs.values())

    # every pattern of the leaves
    leaf_values, mask, expected = patch_values(library)
    taps = tap_ports(work)
    assert taps == {leaves[key] for key in LEAVES[:3]}
    inputs = {port: (~leaf_values[REFERENCES[key]] & mask) if port in taps else leaf_values[REFERENCES[key]]
              for key, port in leaves.items()}
    values = evaluate_assignments(text, inputs, mask)
    for key, port in outputs.items():
        assert values[port] == expected[key], f"{port} ({key}) differs from the patch"

    # the types that synthesis may use, and the clock
    restricted = sorted(str(path) for path in work.glob("spares_*.lib"))
    assert restricted
    assert set(read_liberty(restricted)) == set(SPARE_LOGIC.values())
    assert "create_clock -name cone -period 500" in (work / "cone.sdc").read_text()


@pytest.mark.parametrize("master, message", [("DFFHQNx1_ASAP7_75t_R", "not combinational"),
                                             ("NAND9xp33_ASAP7_75t_R", "not combinational")])
def test_cone_refuses(tmp_path, liberty, master, message):
    patch = PATCH.replace("cell\teco_2\tNAND3xp33_ASAP7_75t_R", f"cell\teco_2\t{master}")
    assert patch != PATCH
    result, _, work = write_cone(tmp_path, liberty, patch)
    assert failed(result, f"eco_2 is a {master}, {message}"), result.stdout + result.stderr
    assert not (work / "cone.v").exists()


def mapped_text(work, replace=()):
    leaves, outputs = read_ends(work)
    value = leaf_value(work, leaves)
    ports = sorted(leaves.values()) + [outputs[key] for key in ENDS]
    declarations = [f"  input {port};" for port in sorted(leaves.values())]
    declarations += [f"  output {outputs[key]};" for key in ENDS]
    for index, port in enumerate(sorted(tap_ports(work))):
        declarations += [f"  wire {port}_v;", f"  INVx1_ASAP7_75t_L _09{index}_ (\n    .Y({port}_v),\n    .A({port})\n  );"]
    text = MAPPED.format(ports=", ".join(ports), declarations="\n".join(declarations),
                         a=value[LEAVES[0]], b=value[LEAVES[1]], c=value[LEAVES[2]], q=value[LEAVES[3]],
                         new=outputs[ENDS[0]], c0=outputs[ENDS[1]], c1=outputs[ENDS[2]])
    for old, new in replace:
        assert old in text
        text = text.replace(old, new)
    return text


def remap(tmp_path, liberty, replace=()):
    result, patch, work = write_cone(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    mapped = work / "mapped.v"
    mapped.write_text(mapped_text(work, replace))
    output = tmp_path / "remap.tsv"
    return run("spare_remap.py", "read", patch, "--work", work, "--mapped", mapped, "-o", output), output


def test_read_writes_the_remap(tmp_path, liberty, library):
    result, output = remap(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    text = output.read_text()

    # counts and the patch's own header
    counts = dict(re.findall(r"^# count\t(\w+)\t(\d+)$", text, flags=re.M))
    # two inverters of the cones, three that invert the taps back, and the three taps
    assert counts == {**{kind: "0" for kind in SPARE_LOGIC}, "inv": "8", "nand2": "4", "xor2": "1", "flop": "1"}
    assert f"# changed\t{REG_C0}\tD" in text and f"# changed\t{REG_C1}\tD" in text

    # cells, ends and leaves
    cells, pins, flops, rewires = read_patch(text)
    assert Counter(cells.values()) == Counter({NAND2: 4, INV: 8, XOR2: 1})
    taps = {name for name in cells if name.startswith("tap_")}
    assert len(taps) == 3 and all(pins[name]["A"].startswith("register:") for name in taps)
    assert flops == {REG_NEW: ("SDFHx1_ASAP7_75t_R", f"gate:{GATE}:GCLK")}
    assert pins[REG_NEW]["QN"] == "net:eco_net_1"
    rewired = dict((register, reference) for register, _, reference in rewires)[REG_C1]
    assert rewired.startswith("net:remap_")
    references = {reference for name in cells for reference in pins[name].values()}
    assert {reference for reference in references
            if not reference.startswith(("net:remap_", "net:tap_"))} == set(REFERENCES.values())

    # the remapped cones compute the patch
    leaf_values, mask, expected = patch_values(library)
    values = simulate(cells, pins, library, leaf_values, mask)
    assert values[pins[REG_NEW]["D"]] == expected[f"flop:{REG_NEW}:D"]
    for register, pin, reference in rewires:
        assert values[reference] == expected[f"rewire:{register}:{pin}"], f"{register}/{pin} differs from the patch"


@pytest.mark.parametrize("old, new, message", [
    ("NAND2x1_ASAP7_75t_L _014_", "NAND2xp5_ASAP7_75t_R _014_", "NAND2xp5_ASAP7_75t_R, which is no spare type"),
    ("INVx1_ASAP7_75t_L _015_", "BUFx4_ASAP7_75t_L _015_", "BUFx4_ASAP7_75t_L, which is no spare type"),
    ("assign {c1} = {b};", "assign {c1} = 1'b0;", "to a constant"),
])
def test_read_refuses(tmp_path, liberty, old, new, message):
    result, patch, work = write_cone(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    leaves, outputs = read_ends(work)
    names = {"c1": outputs[ENDS[2]], "b": leaf_value(work, leaves)[LEAVES[1]]}
    mapped = work / "mapped.v"
    mapped.write_text(mapped_text(work, [(old.format(**names), new.format(**names))]))
    output = tmp_path / "remap.tsv"
    result = run("spare_remap.py", "read", patch, "--work", work, "--mapped", mapped, "-o", output)
    assert failed(result, message), result.stdout + result.stderr
    assert not output.exists()


# eco_spares.py

ECO_POOL = [("inv", INV, 0, 8), ("nand2", NAND2, 0, 6), ("nor2", NOR2, 0, 2), ("xor2", XOR2, 0, 2),
            ("flop", FLOP, 0, 2)]

# registers near (10000, 10000), and spares of each type near them and far off
PLACES = {
    REG_A: (9000, 9000), REG_B: (11000, 9000), REG_C0: (9000, 11000), REG_C1: (11000, 11000),
    "spare_inv_0": (60000, 60000), "spare_inv_1": (14000, 10000), "spare_inv_2": (10000, 40000),
    "spare_inv_3": (10000, 3000), "spare_inv_4": (70000, 10000), "spare_inv_5": (10000, 80000),
    "spare_inv_6": (80000, 80000), "spare_inv_7": (90000, 20000),
    "spare_nand2_0": (10000, 15000), "spare_nand2_1": (60000, 10000), "spare_nand2_2": (4000, 10000),
    "spare_nand2_3": (10000, 4000), "spare_nand2_4": (16000, 10000), "spare_nand2_5": (10000, 70000),
    "spare_nor2_0": (10500, 10500), "spare_nor2_1": (9500, 9500),
    "spare_xor2_0": (40000, 40000), "spare_xor2_1": (12000, 12000),
    "spare_dff_0": (10000, 50000), "spare_dff_1": (8000, 8000),
}
NEAREST = {INV: {"spare_inv_1", "spare_inv_3"},
           NAND2: {"spare_nand2_0", "spare_nand2_2", "spare_nand2_3", "spare_nand2_4"},
           XOR2: {"spare_xor2_1"}, FLOP: {"spare_dff_1"}}

REMAP = f"""# remapped cones: 7 cells of the spare types, from 3 cells
# count\tinv\t2
# count\tnand2\t4
# count\txor2\t1
# count\tflop\t1
cell\tremap_0\t{NAND2}
pin\tremap_0\tA\tregister:{REG_A}:QN
pin\tremap_0\tB\tregister:{REG_B}:QN
pin\tremap_0\tY\tnet:remap__001_
cell\tremap_1\t{INV}
pin\tremap_1\tA\tnet:eco_net_1
pin\tremap_1\tY\tnet:remap__002_
cell\tremap_2\t{NAND2}
pin\tremap_2\tA\tnet:remap__001_
pin\tremap_2\tB\tnet:remap__002_
pin\tremap_2\tY\tnet:remap_out_0
cell\tremap_3\t{XOR2}
pin\tremap_3\tA\tnet:remap_out_0
pin\tremap_3\tB\tregister:{REG_C1}:QN
pin\tremap_3\tY\tnet:remap__003_
cell\tremap_4\t{NAND2}
pin\tremap_4\tA\tregister:{REG_A}:QN
pin\tremap_4\tB\tnet:eco_net_1
pin\tremap_4\tY\tnet:remap__004_
cell\tremap_5\t{INV}
pin\tremap_5\tA\tnet:remap__004_
pin\tremap_5\tY\tnet:remap__005_
cell\tremap_6\t{NAND2}
pin\tremap_6\tA\tnet:remap__003_
pin\tremap_6\tB\tnet:remap__005_
pin\tremap_6\tY\tnet:remap_out_1
flop\t{REG_NEW}\tSDFHx1_ASAP7_75t_R\tgate:{GATE}:GCLK
pin\t{REG_NEW}\tD\tnet:remap_out_0
pin\t{REG_NEW}\tQN\tnet:eco_net_1
rewire\t{REG_C0}\tD\tnet:remap_out_1
rewire\t{REG_C1}\tD\tregister:{REG_B}:QN
"""


def write_def(path, instances, places, dropped=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN imr ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 233280 155520 ) ;"]
    kept = sorted(name for name in instances if name not in dropped)
    lines.append(f"COMPONENTS {len(kept)} ;")
    for index, name in enumerate(kept):
        x, y = places.get(name, (100000 + 540 * index, 120000))
        status = "+ FIXED" if name.startswith("spare_") else "+ SOURCE TIMING + PLACED"
        escaped_name = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped_name} {instances[name][0]} {status} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def eco(tmp_path, liberty, remap_text=REMAP, dropped=(), pool=ECO_POOL, places=PLACES):
    result, _, netlist = add_spares(tmp_path, liberty, pool)
    assert result.returncode == 0, result.stderr
    remap_path = tmp_path / "remap.tsv"
    remap_path.write_text(remap_text)
    layout = tmp_path / "imr.def"
    write_def(layout, Netlist(str(netlist)).instances, places, dropped)
    outputs = {name: tmp_path / name for name in ("eco.v", "spare_patch.tsv", "registers.tsv")}
    result = run("eco_spares.py", netlist, remap_path, layout, "-o", outputs["eco.v"],
                 "--spare-patch", outputs["spare_patch.tsv"], "--register-map", outputs["registers.tsv"])
    return result, netlist, outputs


def check_eco_netlist(library, before, after, remap_text, assigned):
    cells, pins, flops, rewires = read_patch(remap_text)
    base = before.instances
    instances = after.instances

    # net of each reference, a register output or the output of its spare
    nets = {}
    for name, spare in assigned.items():
        output = "QN" if name in flops else "Y"
        nets[pins[name][output]] = base[spare][1][output][0]
    for name in cells:
        for reference in pins[name].values():
            if reference.startswith("register:"):
                register, pin = reference[len("register:"):].rsplit(":", 1)
                nets[reference] = base[register][1][pin][0]
    tie_nets = {connections["L"][0] for name, (master, connections) in base.items() if master == TIE}

    changed = set(assigned.values()) | {register for register, _, _ in rewires}
    for name, (master, connections) in base.items():
        if name not in changed:
            assert instances[name] == (master, connections), f"{name} changed"
    assert set(instances) == set(base)
    for name, spare in assigned.items():
        master, connections = instances[spare]
        cell = library[master]
        for pin, nets_of_pin in connections.items():
            if cell.directions[pin] == "output":
                assert nets_of_pin == base[spare][1][pin]
            elif pin in cell.clocks:
                assert nets_of_pin == ["gclk_mb"]
            else:
                assert nets_of_pin[0] not in tie_nets, f"{spare}/{pin} stays on its tie"
                assert nets_of_pin == [nets[pins[name][pin]]], f"{spare}/{pin} ({name}) is on {nets_of_pin}"
    for register, pin, reference in rewires:
        assert instances[register][1][pin] == [nets[reference]], f"{register}/{pin} is on {instances[register][1][pin]}"

    # every pattern of the registers that the cones read
    names = [REG_A, REG_B, REG_C1, assigned[REG_NEW]]
    values, mask = patterns(names)
    model = Model(after, library)
    result = model.simulate(lambda key: values.get(key[1], 0) if key[0] == "register" else 0, mask)
    a, b, c1, q = (values[name] for name in names)
    new = (a & b) | q
    assert result[model.points[(assigned[REG_NEW], "D")]] == new
    assert result[model.points[(REG_C0, "D")]] == ~((new ^ c1) & a & q) & mask
    assert result[model.points[(REG_C1, "D")]] == b


def read_assignment(path):
    assigned = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "use":
            assigned[fields[5]] = fields[1]
    return assigned


def test_eco_spares_takes_the_nearest(tmp_path, liberty, library):
    result, netlist, outputs = eco(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    before = Netlist(str(netlist))
    after = Netlist(str(outputs["eco.v"]))
    assigned = read_assignment(outputs["spare_patch.tsv"])
    cells, _, _, _ = read_patch(REMAP)
    assert set(assigned) == set(cells) | {REG_NEW}
    assert all(before.instances[spare][0] == cells.get(name, FLOP) for name, spare in assigned.items())
    used = defaultdict(set)
    for spare in assigned.values():
        used[before.instances[spare][0]].add(spare)
    assert dict(used) == NEAREST

    check_eco_netlist(library, before, after, REMAP, assigned)
    assert outputs["registers.tsv"].read_text() == f"spare_dff_1\t{REG_NEW}\n"
    patch = outputs["spare_patch.tsv"].read_text()
    assert f"# type\t{NAND2}\tused 4\tleft 2" in patch
    assert f"# type\t{NOR2}\tused 0\tleft 2" in patch
    assert f"rewire\t{REG_C1}\tD\tregister:{REG_B}:QN" in patch


def test_eco_spares_whole_chain(tmp_path, liberty, library):
    result, remap_path = remap(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    remap_text = remap_path.read_text()

    # the taps want inverters beside the registers
    pool = [(kind, cell, need, count + 8 if kind == "inv" else count) for kind, cell, need, count in ECO_POOL]
    places = dict(PLACES)
    for index, (x, y) in enumerate([(9200, 9000), (11200, 9000), (9000, 11200), (11200, 11000),
                                    (9400, 9200), (11400, 9200), (9200, 11400), (11400, 11200)]):
        places[f"spare_inv_{8 + index}"] = (x, y)
    result, netlist, outputs = eco(tmp_path, liberty, remap_text, pool=pool, places=places)
    assert result.returncode == 0, result.stderr
    assigned = read_assignment(outputs["spare_patch.tsv"])
    check_eco_netlist(library, Netlist(str(netlist)), Netlist(str(outputs["eco.v"])), remap_text, assigned)


def test_eco_spares_runs_out(tmp_path, liberty):
    extra = "".join(f"cell\tremap_{index}\t{XOR2}\npin\tremap_{index}\tA\tregister:{REG_A}:QN\n"
                    f"pin\tremap_{index}\tB\tregister:{REG_B}:QN\npin\tremap_{index}\tY\tnet:remap__0{index}_\n"
                    for index in (7, 8))
    result, _, outputs = eco(tmp_path, liberty, REMAP + extra)
    assert failed(result, f"no free spare {XOR2} left"), result.stdout + result.stderr
    assert not any(path.exists() for path in outputs.values())


@pytest.mark.parametrize("register", [REG_B, REG_C0])
def test_eco_spares_needs_the_registers_in_the_layout(tmp_path, liberty, register):
    result, _, outputs = eco(tmp_path, liberty, dropped={register})
    assert failed(result, f"no register {register} in the layout"), result.stdout + result.stderr
    assert not any(path.exists() for path in outputs.values())

def test_spares_keeps_an_escaped_clock_net(tmp_path, liberty):
    result, _, output = add_spares(tmp_path, liberty, SMALL_POOL,
                                   netlist=base_netlist().replace("gclk_mb", "\\u_mb_ctrl.gclk "))
    assert result.returncode == 0, result.stderr
    clocks = {name: connections["CLK"] for name, (_, connections) in Netlist(str(output)).instances.items()
              if name.startswith("spare_dff_")}
    assert clocks and all(nets == ["u_mb_ctrl.gclk"] for nets in clocks.values()), clocks


@pytest.mark.parametrize("right, message", [("~{b}", "cannot read"), ("1'h0", "to a constant"), ("0", "to a constant")])
def test_read_refuses_other_assignments(tmp_path, liberty, right, message):
    result, patch, work = write_cone(tmp_path, liberty)
    assert result.returncode == 0, result.stderr
    leaves, outputs = read_ends(work)
    c1, b = outputs[ENDS[2]], leaf_value(work, leaves)[LEAVES[1]]
    mapped = work / "mapped.v"
    mapped.write_text(mapped_text(work, [(f"assign {c1} = {b};", f"assign {c1} = {right.format(b=b)};")]))
    output = tmp_path / "remap.tsv"
    result = run("spare_remap.py", "read", patch, "--work", work, "--mapped", mapped, "-o", output)
    assert failed(result, message), result.stdout + result.stderr
    assert not output.exists()


def run_eco(tmp_path, liberty, remap_text=REMAP, netlist_edit=None, def_edit=None):
    result, _, netlist = add_spares(tmp_path, liberty, ECO_POOL)
    assert result.returncode == 0, result.stderr
    if netlist_edit:
        netlist.write_text(netlist_edit(netlist.read_text()))
    (tmp_path / "remap.tsv").write_text(remap_text)
    layout = tmp_path / "imr.def"
    write_def(layout, Netlist(str(netlist)).instances, PLACES)
    if def_edit:
        layout.write_text(def_edit(layout.read_text()))
    return run("eco_spares.py", netlist, tmp_path / "remap.tsv", layout, "-o", tmp_path / "eco.v",
               "--spare-patch", tmp_path / "spare_patch.tsv", "--register-map", tmp_path / "registers.tsv")


def test_eco_spares_skips_a_used_spare(tmp_path, liberty):
    def used(text):
        return re.sub(r"(spare_xor2_1 \(\n    \.Y\(spare_xor2_1_y\),\n    \.A\()\w+(\),\n    \.B\()\w+", r"\1qa\2qb", text)
    result = run_eco(tmp_path, liberty, netlist_edit=used)
    assert result.returncode == 0, result.stderr
    uses = [line.split("\t")[1] for line in (tmp_path / "spare_patch.tsv").read_text().splitlines()
            if line.startswith("use")]
    assert "spare_xor2_0" in uses and "spare_xor2_1" not in uses


def test_eco_spares_refuses_another_master_in_the_layout(tmp_path, liberty):
    result = run_eco(tmp_path, liberty, def_edit=lambda text: text.replace(
        f"- spare_xor2_1 {XOR2}", "- spare_xor2_1 XNOR2x1_ASAP7_75t_L"))
    assert failed(result, "spare_xor2_1 is a XNOR2x1_ASAP7_75t_L in the layout"), result.stdout + result.stderr


def test_eco_spares_refuses_a_register_on_another_clock(tmp_path, liberty):
    result = run_eco(tmp_path, liberty, remap_text=REMAP.replace(f"gate:{GATE}:GCLK", "gate:u_lvl_out.u_gate.u_icg:GCLK"))
    assert failed(result, "is clocked by gate:u_lvl_out.u_gate.u_icg:GCLK"), result.stdout + result.stderr


def test_eco_spares_reads_ports_and_escaped_nets(tmp_path, liberty):
    remap_text = REMAP.replace(f"pin\tremap_3\tB\tregister:{REG_C1}:QN", "pin\tremap_3\tB\tport:start")
    result = run_eco(tmp_path, liberty, remap_text=remap_text,
                     netlist_edit=lambda text: text.replace("qa", "\\u_mb_ctrl.qa "))
    assert result.returncode == 0, result.stderr
    instances = Netlist(str(tmp_path / "eco.v")).instances
    uses = dict(line.split("\t")[5:6] + line.split("\t")[1:2]
                for line in (tmp_path / "spare_patch.tsv").read_text().splitlines() if line.startswith("use"))
    assert instances[uses["remap_3"]][1]["B"] == ["start"]
    assert instances[uses["remap_0"]][1]["A"] == ["u_mb_ctrl.qa"]


def test_eco_spares_repeats_under_any_hash_seed(tmp_path, liberty):
    # three spares of a type on each point of a coarse grid, so that many
    # moves cost the same and only their order can decide between them
    grid = [(1000 + 3000 * i, 1000 + 3000 * j) for i in range(8) for j in range(8)]
    pool = [("inv", INV, 0, 192), ("nand2", NAND2, 0, 192), ("nor2", NOR2, 0, 2), ("xor2", XOR2, 0, 192),
            ("flop", FLOP, 0, 2)]
    places = dict(PLACES)
    for kind in ("inv", "nand2", "xor2"):
        for index in range(192):
            places[f"spare_{kind}_{index}"] = grid[(index * 5) % len(grid)]
    result, _, netlist = add_spares(tmp_path, liberty, pool)
    assert result.returncode == 0, result.stderr
    (tmp_path / "remap.tsv").write_text(REMAP)
    layout = tmp_path / "imr.def"
    write_def(layout, Netlist(str(netlist)).instances, places)

    patches = set()
    for seed in range(8):
        output = tmp_path / f"seed{seed}"
        output.mkdir()
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/eco_spares.py"), str(netlist),
                                 str(tmp_path / "remap.tsv"), str(layout), "-o", str(output / "eco.v"),
                                 "--spare-patch", str(output / "spare_patch.tsv"),
                                 "--register-map", str(output / "registers.tsv")],
                                capture_output=True, text=True, timeout=60,
                                env=dict(os.environ, PYTHONHASHSEED=str(seed)))
        assert result.returncode == 0, result.stderr
        patches.add((output / "spare_patch.tsv").read_text() + (output / "eco.v").read_text())
    assert len(patches) == 1, f"{len(patches)} different results from 8 hash seeds"


def test_eco_spares_relays_keep_clear_of_the_remap_taps(tmp_path, liberty):
    # the remap's own tap inverter, and a register read from across the die
    remap_text = REMAP.replace("pin\tremap_0\tA\tregister:" + REG_A + ":QN", "pin\tremap_0\tA\tnet:tap_0") + (
        f"cell\ttap_0\t{INV}\npin\ttap_0\tA\tregister:{REG_A}:QN\npin\ttap_0\tY\tnet:tap_0\n")
    places = dict(PLACES, **{REG_C1: (90000, 90000)})
    result, netlist, outputs = eco(tmp_path, liberty, remap_text, places=places)
    assert result.returncode == 0, result.stderr
    uses = [line.split("\t") for line in outputs["spare_patch.tsv"].read_text().splitlines()
            if line.startswith("use")]
    nodes = [fields[5] for fields in uses]
    assert len(nodes) == len(set(nodes)), nodes
    cells, _, flops, _ = read_patch(remap_text)
    assert set(cells) | set(flops) <= set(nodes)
    relays = [node for node in nodes if node not in cells and node not in flops]
    assert len(relays) == 2, nodes
    spare_of = {fields[5]: fields[1] for fields in uses}
    instances = Netlist(str(outputs["eco.v"])).instances
    tap_net = instances[spare_of["tap_0"]][1]["Y"]
    assert instances[spare_of["tap_0"]][1]["A"] == Netlist(str(netlist)).instances[REG_A][1]["QN"]
    assert instances[spare_of["remap_0"]][1]["A"] == tap_net
    relay_net = instances[spare_of["remap_3"]][1]["B"]
    assert relay_net != tap_net
    assert relay_net in [instances[spare_of[relay]][1]["Y"] for relay in relays]


def test_eco_spares_gives_a_lone_tap_no_relay(tmp_path, liberty):
    # the remap's tap on a register across the die, whose nearest free
    # inverter lies 20 um from it
    remap_text = REMAP.replace(f"pin\tremap_3\tB\tregister:{REG_C1}:QN", "pin\tremap_3\tB\tnet:tap_0") + (
        f"cell\ttap_0\t{INV}\npin\ttap_0\tA\tregister:{REG_C1}:QN\npin\ttap_0\tY\tnet:tap_0\n")
    places = dict(PLACES, **{REG_C1: (90000, 90000)})
    result, netlist, outputs = eco(tmp_path, liberty, remap_text, places=places)
    assert result.returncode == 0, result.stderr
    uses = read_assignment(outputs["spare_patch.tsv"])
    cells, _, flops, _ = read_patch(remap_text)
    assert set(uses) == set(cells) | set(flops), sorted(set(uses) - set(cells) - set(flops))
    assert uses["tap_0"] == "spare_inv_6"
    instances = Netlist(str(outputs["eco.v"])).instances
    assert instances["spare_inv_6"][1]["A"] == Netlist(str(netlist)).instances[REG_C1][1]["QN"]
    assert instances[uses["remap_3"]][1]["B"] == instances["spare_inv_6"][1]["Y"]


STRAIGHT_REMAP = f"""cell\tinv_a\t{INV}
pin\tinv_a\tA\tregister:{REG_A}:QN
pin\tinv_a\tY\tnet:a
cell\tinv_b\t{INV}
pin\tinv_b\tA\tregister:{REG_B}:QN
pin\tinv_b\tY\tnet:b
cell\tinv_c\t{INV}
pin\tinv_c\tA\tregister:{REG_C1}:QN
pin\tinv_c\tY\tnet:c
cell\tsum\t{XOR2}
pin\tsum\tA\tnet:a
pin\tsum\tB\tnet:b
pin\tsum\tY\tnet:sum
cell\tlong\t{NAND2}
pin\tlong\tA\tnet:sum
pin\tlong\tB\tnet:b
pin\tlong\tY\tnet:long
cell\tshort\t{NAND2}
pin\tshort\tA\tnet:a
pin\tshort\tB\tnet:c
pin\tshort\tY\tnet:short
rewire\t{REG_C0}\tD\tnet:long
rewire\t{REG_C1}\tD\tnet:short
"""


def test_eco_spares_straightens_the_longest_path(tmp_path, liberty):
    # Of the two NAND2 spares, one lies beside the registers and one 130 um
    # north. The short cone saves more wire on the near one, but the long
    # cone already runs out to the only XOR2, far to the north-east, so the
    # near one goes to the long cone.
    places = dict(PLACES, **{"spare_inv_0": (9000, 7000), "spare_inv_1": (11000, 7000),
                             "spare_inv_2": (13000, 11000), "spare_xor2_0": (120000, 100000),
                             "spare_nand2_0": (10000, 15000), "spare_nand2_1": (10000, 140000)})
    dropped = {"spare_xor2_1"} | {f"spare_nand2_{index}" for index in range(2, 6)}
    result, _, outputs = eco(tmp_path, liberty, STRAIGHT_REMAP, dropped=dropped, places=places)
    assert result.returncode == 0, result.stderr
    uses = read_assignment(outputs["spare_patch.tsv"])
    assert uses["sum"] == "spare_xor2_0"
    assert (uses["long"], uses["short"]) == ("spare_nand2_0", "spare_nand2_1"), uses
    assert re.search(r"longest path \d+ um of wire, \d+ um after straightening", result.stdout), result.stdout
