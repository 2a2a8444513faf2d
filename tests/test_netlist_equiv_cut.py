"""Tests of the cut stage of scripts/netlist_equiv.py.

The graphs hold a register of twelve product bits that loads when its select
is high and holds otherwise. The two sides build the product of two 6-bit
operands in other shapes, and on the hold side the revised register passes
its state through an OR with a term that is 0 for every value of 40 other
inputs, built as two AND trees of other shape. Setting the select leaves a
case of the 12 operand bits, which is simulated, and a case whose cut holds
the 40 inputs, which ABC decides."""

import os
import re
import subprocess
import sys
import time

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import netlist_equiv  # noqa: E402
from test_netlist_equiv import block_liberty, compare, multiplier, points  # noqa: E402

BITS = 6
OTHERS = 40
SELECT = 2 * BITS + OTHERS + 1


def full_adder(graph, a, b, c, other):
    half = graph.exclusive(a, b)
    total = graph.exclusive(half, c)
    if other:
        carry = graph.disjoin(graph.conjoin(a, b), graph.conjoin(c, half))
    else:
        carry = graph.disjoin(graph.conjoin(c, graph.disjoin(a, b)), graph.conjoin(a, b))
    return total, carry


def add(graph, x, y, other):
    out, carry = [], None
    for i in range(max(len(x), len(y)) + 1):
        bits = [bit for bit in (x[i] if i < len(x) else None, y[i] if i < len(y) else None, carry) if bit is not None]
        if not bits:
            out.append(None)
            carry = None
        elif len(bits) == 1:
            out.append(bits[0])
            carry = None
        elif len(bits) == 2:
            out.append(graph.exclusive(*bits))
            carry = graph.conjoin(*bits)
        else:
            total, carry = full_adder(graph, *bits, other)
            out.append(total)
    return out


def product(graph, a, b, other):
    rows = [[None] * j + [graph.conjoin(a[i], b[j]) for i in range(BITS)] for j in range(BITS)]
    if other:
        rows.reverse()
    total = rows[0]
    for row in rows[1:]:
        total = add(graph, total, row, other)
    return [bit if bit is not None else 0 for bit in (total + [None] * (2 * BITS))[:2 * BITS]]


def tree(graph, literals, balanced):
    if not balanced:
        value = literals[0]
        for literal in literals[1:]:
            value = graph.conjoin(value, literal)
        return value
    while len(literals) > 1:
        literals = [graph.conjoin(literals[i], literals[i + 1]) if i + 1 < len(literals) else literals[i]
                    for i in range(0, len(literals), 2)]
    return literals[0]


def loaded_products(hold_fault=False, product_fault=False):
    """The graph and the pairs of the register's next state."""
    graph = netlist_equiv.Graph()
    a = [graph.input() for _ in range(BITS)]
    b = [graph.input() for _ in range(BITS)]
    others = [graph.input() for _ in range(OTHERS)]
    select = graph.input()
    state = [graph.input() for _ in range(2 * BITS)]
    assert select == 2 * SELECT
    gold = product(graph, a, b, False)
    revised = product(graph, a, b, True)
    if product_fault:
        # differs only where both operands are all ones
        revised[3] = graph.exclusive(revised[3], tree(graph, a + b, True))
    if hold_fault:
        # differs only where the first 39 of the others are 1 and the last is 0
        extra = graph.conjoin(tree(graph, others[:-1], True), tree(graph, others, False) ^ 1)
    else:
        extra = graph.conjoin(tree(graph, others, True), tree(graph, others, False) ^ 1)
    pairs = [(graph.choose(select, gold[i], state[i]),
              graph.choose(select, revised[i], graph.disjoin(state[i], extra))) for i in range(2 * BITS)]
    return graph, pairs


@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    path = str(tmp_path_factory.mktemp("simulator") / "exhaustive")
    subprocess.run(["cc", "-O3", "-o", path, os.path.join(ROOT, "scripts/exhaustive.c")], check=True)
    return path


def prove(tmp_path, simulator, graph, pairs, abc="yosys-abc"):
    log = tmp_path / "cut.log"
    with open(log, "w") as stream:
        prover = netlist_equiv.CutProof(len(graph.inputs), graph.left, graph.right, simulator, str(tmp_path), 16, 64,
                                        2, time.monotonic() + 300, stream, abc, 30.0)
        result = prover.prove(pairs)
    return result, log.read_text()


def test_select_is_set_and_the_wide_case_is_proved_by_abc(tmp_path, simulator):
    graph, pairs = loaded_products()
    result, log = prove(tmp_path, simulator, graph, pairs)
    assert result, log
    assert re.search(rf"cut of \d+: inputs i{SELECT} of n{SELECT} \(feeds \d+, cases' cuts of \d+ at most, "
                     r"1 wider than 16\) set to each value", log), log
    assert re.search(rf"\[i{SELECT}=0\] cut of \d+, ABC on the case: proved", log), log
    assert re.search(rf"\[i{SELECT}=1\] \d+ pairs, cut of 12, \d+ nodes above it: equal", log), log


def test_wide_case_is_not_proved_without_abc(tmp_path, simulator):
    graph, pairs = loaded_products()
    result, log = prove(tmp_path, simulator, graph, pairs, abc=None)
    assert not result, log
    assert "ABC on the case" not in log


def test_wide_case_that_differs_on_one_value_is_not_proved(tmp_path, simulator):
    graph, pairs = loaded_products(hold_fault=True)
    result, log = prove(tmp_path, simulator, graph, pairs)
    assert not result, log
    assert re.search(rf"\[i{SELECT}=0\] cut of \d+, ABC on the case: (?!proved)", log), log
    assert re.search(rf"\[i{SELECT}=0\] cut of \d+, no setting narrows it by 2 or more", log), log


def test_product_that_differs_on_one_value_is_not_proved(tmp_path, simulator):
    graph, pairs = loaded_products(product_fault=True)
    result, log = prove(tmp_path, simulator, graph, pairs)
    assert not result, log
    assert re.search(rf"\[i{SELECT}=1\] \d+ pairs, cut of 12, \d+ nodes above it: differs 4095 \d+", log), log


# Registers of a product behind a clock gate whose enable reads 24 inputs.
# Both netlists pass the same gate, so the pairs are the values that the
# registers load, and neither the enable nor the state is on the cut.

GATE_INPUTS = 24


def gated_multiplier(tmp_path, name, other, fault=False):
    text = open(multiplier(tmp_path, name, other, fault)).read()
    inputs = [f"g{i}" for i in range(GATE_INPUTS)]
    cells = ["  TIELOx1_ASAP7_75t_R gate_tie (.L(gate_low));"]
    wires = ["gate_low", "gclk"]
    nets = inputs
    while len(nets) > 1:
        merged = []
        for i in range(0, len(nets) - 1, 2):
            index = len(wires)
            cells += [f"  NAND2xp5_ASAP7_75t_R gate_nand{index} (.A({nets[i]}), .B({nets[i + 1]}), .Y(gate_n{index}));",
                      f"  INVx1_ASAP7_75t_R gate_inv{index} (.A(gate_n{index}), .Y(gate_y{index}));"]
            wires += [f"gate_n{index}", f"gate_y{index}"]
            merged.append(f"gate_y{index}")
        nets = merged + nets[len(nets) - len(nets) % 2:]
    cells.append(f"  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA({nets[0]}), .SE(gate_low), .GCLK(gclk));")
    text = text.replace("module top(clk, ", f"module top(clk, {', '.join(inputs)}, ", 1)
    declarations = "".join(f"  input {port};\n" for port in inputs) + "".join(f"  wire {wire};\n" for wire in wires)
    text = text.replace("  input clk;\n", "  input clk;\n" + declarations + "\n".join(cells) + "\n", 1)
    text = text.replace(".CLK(clk), .D(", ".CLK(gclk), .D(")
    path = tmp_path / f"{name}_gated.v"
    path.write_text(text)
    return str(path)


def test_products_behind_a_wide_clock_gate_are_proved_over_the_values_they_load(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = gated_multiplier(tmp_path, "gold", False)
    revised = gated_multiplier(tmp_path, "revised", True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001",
                     "--retry-timeout", "0", "--exhaustive-inputs", "16", liberty=liberty)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "proved\tp[11]$_DFF_P_/next\texhaustive" in points(tmp_path)
    log = (tmp_path / "work" / "abc.log").read_text()
    assert re.search(r"\[none set\] \d+ pairs, cut of 12, \d+ nodes above it: equal", log), log
    assert result.stdout.rstrip().endswith("PASS")


def test_product_behind_a_wide_clock_gate_that_differs_on_one_value_is_found(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = gated_multiplier(tmp_path, "gold", False)
    revised = gated_multiplier(tmp_path, "revised", True, fault=True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001",
                     "--retry-timeout", "0", "--exhaustive-inputs", "16", "--timeout", "300", liberty=liberty)
    assert result.returncode == 1, result.stdout + result.stderr
    report = points(tmp_path)
    assert "differs\tp[3]$_DFF_P_/next\tABC" in report
    assert "p[3]$_DFF_P_/next\texhaustive" not in report
    assert result.stdout.rstrip().endswith("FAIL")
