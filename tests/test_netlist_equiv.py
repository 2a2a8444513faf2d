"""Tests of scripts/netlist_equiv.py on small netlists that the tests write.

Each netlist registers a wide AND of its inputs. Trees of different shape
reach ABC, since neither structure nor random simulation settles them, and a
difference on one input pattern in 2^24 is missed by simulation and must be
found by ABC."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(ROOT, "tests/cases/eco_netlist/cells.lib")
WIDTH = 24


class Writer:
    def __init__(self):
        self.cells = []
        self.wires = []

    def wire(self):
        name = f"n{len(self.wires)}"
        self.wires.append(name)
        return name

    def inv(self, a):
        y = self.wire()
        self.cells.append(f"  INVx1_ASAP7_75t_R c{len(self.cells)} (.A({a}), .Y({y}));")
        return y

    def and2(self, a, b):
        m = self.wire()
        self.cells.append(f"  NAND2xp5_ASAP7_75t_R c{len(self.cells)} (.A({a}), .B({b}), .Y({m}));")
        return self.inv(m)

    def xor2(self, a, b):
        y = self.wire()
        self.cells.append(f"  XOR2xp5_ASAP7_75t_R c{len(self.cells)} (.A({a}), .B({b}), .Y({y}));")
        return y

    def text(self, d):
        ports = ", ".join(["clk"] + [f"a{i}" for i in range(WIDTH)] + ["y"])
        lines = [f"module top({ports});", "  input clk;"]
        lines += [f"  input a{i};" for i in range(WIDTH)]
        lines += ["  output y;", "  wire q;"] + [f"  wire {name};" for name in self.wires]
        lines += self.cells
        lines += ["  DFFHQNx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(%s), .QN(q));" % d,
                  "  INVx1_ASAP7_75t_R out (.A(q), .Y(y));", "endmodule", ""]
        return "\n".join(lines)


def chain(writer, names):
    value = names[0]
    for name in names[1:]:
        value = writer.and2(value, name)
    return value


def balanced(writer, names):
    while len(names) > 1:
        names = [writer.and2(names[i], names[i + 1]) if i + 1 < len(names) else names[i]
                 for i in range(0, len(names), 2)]
    return names[0]


def netlist(tmp_path, name, build):
    writer = Writer()
    d = build(writer, [f"a{i}" for i in range(WIDTH)])
    path = tmp_path / f"{name}.v"
    path.write_text(writer.text(d))
    return str(path)


def compare(tmp_path, gold, revised):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts/netlist_equiv.py"), gold, revised,
                           "--liberty", LIBERTY, "--work", str(tmp_path / "work"), "-o", str(tmp_path / "points.tsv")],
                          capture_output=True, text=True, timeout=600)


def test_trees_of_other_shape_are_proved_by_abc(tmp_path):
    gold = netlist(tmp_path, "gold", chain)
    revised = netlist(tmp_path, "revised", balanced)
    result = compare(tmp_path, gold, revised)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "go to ABC" in result.stdout and ", 0 go to ABC" not in result.stdout
    assert "proved\tr1$_DFF_P_/D\tABC" in (tmp_path / "points.tsv").read_text()
    assert result.stdout.rstrip().endswith("PASS")


def test_difference_on_one_pattern_is_found_by_abc(tmp_path):
    gold = netlist(tmp_path, "gold", chain)

    def flipped(writer, names):
        # differs from the AND only where the first 23 inputs are all 1
        return writer.and2(balanced(writer, names[:-1]), writer.inv(names[-1]))

    revised = netlist(tmp_path, "revised", flipped)
    result = compare(tmp_path, gold, revised)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs\tr1$_DFF_P_/D\tABC" in (tmp_path / "points.tsv").read_text()
    assert result.stdout.rstrip().endswith("FAIL")


def test_missing_register_is_a_boundary_problem(tmp_path):
    gold = netlist(tmp_path, "gold", chain)
    text = open(gold).read().replace("\\r1$_DFF_P_ ", "\\r9$_DFF_P_ ")
    (tmp_path / "renamed.v").write_text(text)
    result = compare(tmp_path, gold, str(tmp_path / "renamed.v"))
    assert result.returncode == 1
    assert "only-gold" in result.stdout and "only-revised" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    gold = netlist(tmp_path, "gold", chain)
    (tmp_path / "broken.v").write_text(open(gold).read().replace(".D(", ".D((", 1))
    result = compare(tmp_path, gold, str(tmp_path / "broken.v"))
    assert result.returncode == 2
    assert "netlist_equiv:" in result.stderr


def test_missing_abc_is_no_pass(tmp_path):
    gold = netlist(tmp_path, "gold", chain)
    revised = netlist(tmp_path, "revised", balanced)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/netlist_equiv.py"), gold, revised,
                             "--liberty", LIBERTY, "--abc", str(tmp_path / "no-such-abc")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 1
    assert "undecided" in result.stdout and result.stdout.rstrip().endswith("FAIL")
