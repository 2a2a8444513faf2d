"""Tests of scripts/netlist_equiv.py on small netlists that the tests write.

The first netlists register a wide AND of their inputs. Trees of different
shape reach ABC, since neither structure nor random simulation settles them,
and a difference on one input pattern in 2^24 is missed by simulation and
must be found by ABC. The others are a small block with a clock gate and two
registers, as synthesis and as the placed database write it."""

import os
import re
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


def compare(tmp_path, gold, revised, *options, liberty=LIBERTY):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts/netlist_equiv.py"), gold, revised,
                           "--liberty", liberty, "--work", str(tmp_path / "work"), "-o", str(tmp_path / "points.tsv"),
                           *options],
                          capture_output=True, text=True, timeout=600)


def test_trees_of_other_shape_are_proved_by_abc(tmp_path):
    gold = netlist(tmp_path, "gold", chain)
    revised = netlist(tmp_path, "revised", balanced)
    result = compare(tmp_path, gold, revised)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "go to ABC" in result.stdout and ", 0 go to ABC" not in result.stdout
    assert "proved\tr1$_DFF_P_/next\tABC" in (tmp_path / "points.tsv").read_text()
    assert result.stdout.rstrip().endswith("PASS")


def test_difference_on_one_pattern_is_found_by_abc(tmp_path):
    gold = netlist(tmp_path, "gold", chain)

    def flipped(writer, names):
        # differs from the AND only where the first 23 inputs are all 1
        return writer.and2(balanced(writer, names[:-1]), writer.inv(names[-1]))

    revised = netlist(tmp_path, "revised", flipped)
    result = compare(tmp_path, gold, revised)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs\tr1$_DFF_P_/next\tABC" in (tmp_path / "points.tsv").read_text()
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


# the small block, as synthesis and as the placed database write it

EXTRA_CELLS = """
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
    }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) {
      direction : output ;
      function : "0" ;
    }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    pin (H) {
      direction : output ;
      function : "1" ;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK" ;
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (D) {
      direction : input ;
    }
    pin (SE) {
      direction : input ;
    }
    pin (SI) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
      function : "IQN" ;
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol ;
    pin (IQ) {
      direction : internal ;
    }
    pin (CLK) {
      clock : true ;
      clock_gate_clock_pin : true ;
      direction : input ;
    }
    pin (ENA) {
      clock_gate_enable_pin : true ;
      direction : input ;
    }
    pin (SE) {
      clock_gate_test_pin : true ;
      direction : input ;
    }
    pin (GCLK) {
      clock_gate_out_pin : true ;
      direction : output ;
      state_function : "CLK & IQ" ;
    }
  }
"""


def block_liberty(tmp_path):
    text = open(LIBERTY).read().rstrip()
    assert text.endswith("}")
    path = tmp_path / "cells.lib"
    path.write_text(text[:-1] + EXTRA_CELLS + "}\n")
    return str(path)


def module(cells, inputs=("clk", "en", "scan_en", "scan_in", "a", "b"), outputs=("y1", "y2", "scan_out")):
    nets = {net for cell in cells for net in re.findall(r"\.\w+\((\w+)\)", cell)}
    lines = [f"module top({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs] + [f"  output {port};" for port in outputs]
    lines += [f"  wire {net};" for net in sorted(nets - set(inputs) - set(outputs))]
    lines += [f"  {cell};" for cell in cells] + ["endmodule", ""]
    return "\n".join(lines)


# r1 registers a AND b behind the unit's clock gate, and r2 loads a XOR b
# when en is high and holds otherwise
SYNTHESIZED = [
    "ICGx1_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk))",
    "NAND2xp5_ASAP7_75t_R c0 (.A(a), .B(b), .Y(n0))",
    "INVx1_ASAP7_75t_R c1 (.A(n0), .Y(d1))",
    "DFFHQNx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(gclk), .D(d1), .QN(q1n))",
    "INVx1_ASAP7_75t_R c2 (.A(q1n), .Y(y1))",
    "XOR2xp5_ASAP7_75t_R c3 (.A(a), .B(b), .Y(x))",
    "INVx1_ASAP7_75t_R c4 (.A(q2n), .Y(q2))",
    "INVx1_ASAP7_75t_R c5 (.A(en), .Y(hold))",
    "NAND2xp5_ASAP7_75t_R c6 (.A(en), .B(x), .Y(load_n))",
    "NAND2xp5_ASAP7_75t_R c7 (.A(hold), .B(q2), .Y(keep_n))",
    "NAND2xp5_ASAP7_75t_R c8 (.A(load_n), .B(keep_n), .Y(d2))",
    "DFFHQNx1_ASAP7_75t_R \\r2$_DFF_P_  (.CLK(clk), .D(d2), .QN(q2n))",
    "INVx1_ASAP7_75t_R c9 (.A(q2n), .Y(y2))",
    "TIELOx1_ASAP7_75t_R t0 (.L(zero))",
    "BUFx2_ASAP7_75t_R c10 (.A(zero), .Y(scan_out))",
]


def placed(d1="net_d1_buf", enable="en"):
    return [
        "BUFx2_ASAP7_75t_R input1 (.A(scan_en), .Y(net_se))",
        "BUFx2_ASAP7_75t_R input2 (.A(scan_in), .Y(net_si))",
        "ICGx1_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clk), .ENA(en), .SE(net_se), .GCLK(net_gclk))",
        "NAND2xp5_ASAP7_75t_R c0 (.A(a), .B(b), .Y(net_n0))",
        "INVx1_ASAP7_75t_R c1 (.A(net_n0), .Y(net_d1))",
        "BUFx2_ASAP7_75t_R rebuffer1 (.A(net_d1), .Y(net_d1_buf))",
        "TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_lo))",
        "SDFHx1_ASAP7_75t_R spare_dff_0 (.CLK(net_gclk), .D(spare_lo), .SE(net_se), .SI(net_si), .QN(spare_qn))",
        f"SDFHx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(net_gclk), .D({d1}), .SE(net_se), .SI(spare_qn), .QN(net_q1n))",
        "INVx1_ASAP7_75t_R c2 (.A(net_q1n), .Y(y1))",
        "XOR2xp5_ASAP7_75t_R c3 (.A(a), .B(b), .Y(net_x))",
        "INVx1_ASAP7_75t_R c4 (.A(net_q2n), .Y(net_q2))",
        "INVx1_ASAP7_75t_R c5 (.A(en), .Y(net_hold))",
        "NAND2xp5_ASAP7_75t_R c6 (.A(en), .B(net_x), .Y(net_load_n))",
        "NAND2xp5_ASAP7_75t_R c7 (.A(net_hold), .B(net_q2), .Y(net_keep_n))",
        "NAND2xp5_ASAP7_75t_R c8 (.A(net_load_n), .B(net_keep_n), .Y(net_d2))",
        f"ICGx1_ASAP7_75t_R clock_gate_0 (.CLK(clk), .ENA({enable}), .SE(net_se), .GCLK(clock_gate_0_clk))",
        "SDFHx1_ASAP7_75t_R \\r2$_DFF_P_  (.CLK(clock_gate_0_clk), .D(net_d2), .SE(net_se), .SI(net_q1n), .QN(net_q2n))",
        "INVx1_ASAP7_75t_R c9 (.A(net_q2n), .Y(y2))",
        "BUFx2_ASAP7_75t_R output1 (.A(net_q2n), .Y(scan_out))",
        "TIELOx1_ASAP7_75t_R t0 (.L(net_zero))",
        "TIELOx1_ASAP7_75t_R t0_1 (.L(net_zero_1))",
        "TAPCELL_ASAP7_75t_R TAP_0 ()",
    ]


SCAN_OPTIONS = ("--hold", "scan_en=0", "--drop-output", "scan_out*")


def write(tmp_path, name, cells):
    path = tmp_path / f"{name}.v"
    path.write_text(module(cells))
    return str(path)


def points(tmp_path):
    return (tmp_path / "points.tsv").read_text()


def test_placed_netlist_proves_with_scan_enable_held_and_scan_output_dropped(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    revised = write(tmp_path, "place", placed())
    result = compare(tmp_path, gold, revised, *SCAN_OPTIONS, liberty=liberty)
    assert result.returncode == 0, result.stdout + result.stderr
    report = points(tmp_path)
    for line in ("proved\tr1$_DFF_P_/next\tstructure", "proved\tr2$_DFF_P_/next\tABC",
                 "proved\tu_gate.u_icg/enable\tstructure", "proved\tport y2\tstructure"):
        assert line in report
    assert "scan_out" not in report.replace("unobservable", "")
    assert "left out as unobservable: 2 cells of gold (0 registers), 6 cells of revised (1 registers)" in result.stdout
    for name in ("spare_dff_0", "input2", "output1"):
        assert f"unobservable\trevised\t{name}\t" in report
    assert "1 cells without connections" in result.stdout
    assert "1 input ports held (scan_en=0), 1 output ports dropped" in result.stdout
    assert result.stdout.rstrip().endswith("PASS")


def test_placed_netlist_fails_with_scan_enable_free_or_scan_output_kept(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    revised = write(tmp_path, "place", placed())
    free = compare(tmp_path, gold, revised, "--drop-output", "scan_out*", liberty=liberty)
    assert free.returncode == 1, free.stdout + free.stderr
    assert "differs\tr1$_DFF_P_/next" in points(tmp_path)
    kept = compare(tmp_path, gold, revised, "--hold", "scan_en=0", liberty=liberty)
    assert kept.returncode == 1, kept.stdout + kept.stderr
    assert "differs\tport scan_out" in points(tmp_path)
    assert "proved\tr1$_DFF_P_/next" in points(tmp_path)


def test_scan_flop_with_d_on_the_chain_fails(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    revised = write(tmp_path, "place", placed(d1="net_si"))
    result = compare(tmp_path, gold, revised, *SCAN_OPTIONS, liberty=liberty)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs\tr1$_DFF_P_/next" in points(tmp_path)
    assert result.stdout.rstrip().endswith("FAIL")


def test_added_clock_gate_on_a_wrong_enable_fails(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    revised = write(tmp_path, "place", placed(enable="b"))
    result = compare(tmp_path, gold, revised, *SCAN_OPTIONS, liberty=liberty)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs\tr2$_DFF_P_/next" in points(tmp_path)


def test_hold_or_drop_that_matches_no_port_fails(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    revised = write(tmp_path, "place", placed())
    for options in (("--hold", "scan_enable=0"), ("--hold", "scan_en=x"), ("--drop-output", "scan_o[0-9]")):
        result = compare(tmp_path, gold, revised, *options, liberty=liberty)
        assert result.returncode == 2, options
        assert "netlist_equiv:" in result.stderr


def test_scan_flop_of_the_platform_loads_d_when_scan_enable_is_low():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import netlist_equiv
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    masters = {"SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"}
    library = netlist_equiv.read_liberty([path])
    sequential = netlist_equiv.read_sequential([path], masters)
    scan = netlist_equiv.Behaviour("SDFHx1_ASAP7_75t_R", library["SDFHx1_ASAP7_75t_R"],
                                   sequential["SDFHx1_ASAP7_75t_R"])
    assert scan.inputs == ["D", "SE", "SI"] and scan.clock == "CLK"
    low = netlist_equiv.reduce(("scan", "next"), scan.functions["next"], (None, 0, None))
    high = netlist_equiv.reduce(("scan", "next"), scan.functions["next"], (None, 1, None))
    assert low == ("in", 0, 0) and high == ("in", 2, 0)
    plain = netlist_equiv.Behaviour("DFFHQNx1_ASAP7_75t_R", library["DFFHQNx1_ASAP7_75t_R"],
                                    sequential["DFFHQNx1_ASAP7_75t_R"])
    assert netlist_equiv.reduce(("plain", "next"), plain.functions["next"], (None,)) == ("in", 0, 0)
    assert scan.states["QN"] == plain.states["QN"] == ("not", ("in", 0))


# spare cells: tied inputs, open outputs, flops on the gated clock

SPARES = [
    "TIELOx1_ASAP7_75t_R spare_tie_lo (.L(spare_lo))",
    "TIEHIx1_ASAP7_75t_R spare_tie_hi (.H(spare_hi))",
    "INVx1_ASAP7_75t_R spare_inv_0 (.A(spare_lo), .Y(spare_inv_0_y))",
    "NAND2xp5_ASAP7_75t_R spare_nand2_0 (.A(spare_lo), .B(spare_hi), .Y(spare_nand2_0_y))",
    "DFFHQNx1_ASAP7_75t_R spare_dff_0 (.CLK(gclk), .D(spare_lo), .QN(spare_dff_0_qn))",
    "INVx1_ASAP7_75t_R spare_inv_1 (.A(spare_dff_0_qn), .Y(spare_inv_1_y))",
    "DFFHQNx1_ASAP7_75t_R spare_dff_1 (.CLK(gclk), .D(spare_inv_1_y), .QN(spare_dff_1_qn))",
    "XOR2xp5_ASAP7_75t_R unread_0 (.A(a), .B(q1n), .Y(unread_0_y))",
]


def test_unobservable_spares_in_one_netlist_pass(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    revised = write(tmp_path, "spares", SYNTHESIZED + SPARES)
    result = compare(tmp_path, gold, revised, liberty=liberty)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "left out as unobservable: 0 cells of gold (0 registers), 8 cells of revised (2 registers)" in result.stdout
    report = points(tmp_path)
    for name in ("spare_dff_0", "spare_dff_1", "spare_inv_1", "spare_tie_lo", "unread_0"):
        assert f"unobservable\trevised\t{name}\t" in report
    assert "spare_dff_1/next" not in report


def test_spare_that_reaches_a_register_fails(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    rewired = [cell.replace(".D(d1)", ".D(spare_y)") for cell in SYNTHESIZED]
    rewired += SPARES + ["NAND2xp5_ASAP7_75t_R spare_nand2_1 (.A(n0), .B(spare_dff_1_qn), .Y(spare_y))"]
    revised = write(tmp_path, "spares", rewired)
    result = compare(tmp_path, gold, revised, liberty=liberty)
    assert result.returncode == 1, result.stdout + result.stderr
    report = points(tmp_path)
    assert "only-revised\tregister spare_dff_1" in report and "only-revised\tregister spare_dff_0" in report
    assert "differs\tr1$_DFF_P_/next" in report
    assert "unobservable\trevised\tspare_dff_0" not in report
    assert "unobservable\trevised\tc1\t" in report


def test_nothing_left_to_compare_fails(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", SYNTHESIZED)
    result = compare(tmp_path, gold, gold, "--drop-output", "*", liberty=liberty)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no-points" in points(tmp_path)


MAPPED = "spare_dff_3=u_ctrl.scan_empty$_DFFE_PP_"


def with_new_register(name):
    return SYNTHESIZED + [
        f"DFFHQNx1_ASAP7_75t_R \\{name}  (.CLK(gclk), .D(x), .QN(scan_empty_n))",
        "NAND2xp5_ASAP7_75t_R c11 (.A(scan_empty_n), .B(a), .Y(n11))",
    ]


def test_mapped_register_passes_and_fails_without_its_map(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", [cell.replace(".A(q2n), .Y(y2)", ".A(n11), .Y(y2)")
                                     for cell in with_new_register("u_ctrl.scan_empty$_DFFE_PP_")])
    revised = write(tmp_path, "spares", [cell.replace(".A(q2n), .Y(y2)", ".A(n11), .Y(y2)")
                                         for cell in with_new_register("spare_dff_3")])
    result = compare(tmp_path, gold, revised, "--map", MAPPED, liberty=liberty)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "proved\tu_ctrl.scan_empty$_DFFE_PP_/next\tstructure" in points(tmp_path)
    assert "1 registers renamed by the map" in result.stdout
    (tmp_path / "map.tsv").write_text("# spare flops\nspare_dff_3\tu_ctrl.scan_empty$_DFFE_PP_\n")
    from_file = compare(tmp_path, gold, revised, "--map-file", str(tmp_path / "map.tsv"), liberty=liberty)
    assert from_file.returncode == 0, from_file.stdout + from_file.stderr
    unmapped = compare(tmp_path, gold, revised, liberty=liberty)
    assert unmapped.returncode == 1
    report = points(tmp_path)
    assert "only-gold\tregister u_ctrl.scan_empty$_DFFE_PP_" in report
    assert "only-revised\tregister spare_dff_3" in report


def test_map_naming_a_missing_register_fails(tmp_path):
    liberty = block_liberty(tmp_path)
    gold = write(tmp_path, "synth", with_new_register("u_ctrl.scan_empty$_DFFE_PP_"))
    revised = write(tmp_path, "spares", with_new_register("spare_dff_3"))
    for pair, message in (("spare_dff_3=u_ctrl.scan_full$_DFFE_PP_", "no register of the gold netlist"),
                          ("spare_dff_9=u_ctrl.scan_empty$_DFFE_PP_", "no register of the revised netlist"),
                          ("c0=u_ctrl.scan_empty$_DFFE_PP_", "no register of the revised netlist")):
        result = compare(tmp_path, gold, revised, "--map", pair, liberty=liberty)
        assert result.returncode == 2, pair
        assert message in result.stderr, result.stderr
    (tmp_path / "map.tsv").write_text("spare_dff_3 u_ctrl.scan_empty$_DFFE_PP_ extra\n")
    result = compare(tmp_path, gold, revised, "--map-file", str(tmp_path / "map.tsv"), liberty=liberty)
    assert result.returncode == 2 and "expected two names" in result.stderr


# Products of two 6-bit inputs, built as two multipliers of other shape: the
# rows of partial products added from the first down, or from the last up
# with the carry written another way. A group that ABC's &cec does not prove
# within its limit (here far too short) is split, and its points are proved
# one at a time within a limit of their own.
BITS = 6
SPARE_INPUTS = 10


class Multiplier(Writer):
    def nand2(self, a, b):
        y = self.wire()
        self.cells.append(f"  NAND2xp5_ASAP7_75t_R c{len(self.cells)} (.A({a}), .B({b}), .Y({y}));")
        return y

    def or2(self, a, b):
        return self.nand2(self.inv(a), self.inv(b))

    def full_adder(self, a, b, c, other):
        half = self.xor2(a, b)
        total = self.xor2(half, c)
        if other:
            carry = self.or2(self.and2(a, b), self.and2(c, half))
        else:
            carry = self.nand2(self.nand2(a, b), self.nand2(c, half))
        return total, carry

    def add(self, x, y, other):
        """x + y, each a list of bits from the least significant, None for 0"""
        out, carry = [], None
        for i in range(max(len(x), len(y)) + 1):
            bits = [bit for bit in (x[i] if i < len(x) else None, y[i] if i < len(y) else None, carry)
                    if bit is not None]
            if not bits:
                out.append(None)
                carry = None
            elif len(bits) == 1:
                out.append(bits[0])
                carry = None
            elif len(bits) == 2:
                out.append(self.xor2(bits[0], bits[1]))
                carry = self.and2(bits[0], bits[1])
            else:
                total, carry = self.full_adder(*bits, other)
                out.append(total)
        return out

    def product(self, other):
        rows = [[None] * j + [self.and2(f"a{i}", f"b{j}") for i in range(BITS)] for j in range(BITS)]
        if other:
            rows.reverse()
        total = rows[0]
        for row in rows[1:]:
            total = self.add(total, row, other)
        return (total + [None] * (2 * BITS))[:2 * BITS]

    def text(self, bits, enable=False):
        names = [f"a{i}" for i in range(BITS)] + [f"b{i}" for i in range(BITS)] + \
                [f"c{i}" for i in range(SPARE_INPUTS)] + (["e"] if enable else [])
        if enable:
            # each register loads its product bit while e is high and holds
            bits = [self.or2(self.and2("e", bit), self.and2(self.inv("e"), f"y{i}")) if bit is not None else None
                    for i, bit in enumerate(bits)]
        lines = [f"module top(clk, {', '.join(names)}, {', '.join(f'y{i}' for i in range(2 * BITS))});",
                 "  input clk;"] + [f"  input {name};" for name in names]
        lines += [f"  output y{i};" for i in range(2 * BITS)] + [f"  wire q{i};" for i in range(2 * BITS)]
        lines += [f"  wire {name};" for name in self.wires] + self.cells
        for i, bit in enumerate(bits):
            lines += ["  DFFHQNx1_ASAP7_75t_R \\p[%d]$_DFF_P_  (.CLK(clk), .D(%s), .QN(q%d));" % (i, bit, i),
                      f"  INVx1_ASAP7_75t_R out{i} (.A(q{i}), .Y(y{i}));"]
        return "\n".join(lines + ["endmodule", ""])


def multiplier(tmp_path, name, other, fault=False, enable=False):
    writer = Multiplier()
    bits = writer.product(other)
    if fault:
        # differs only where all 22 inputs are 1, which random simulation misses
        names = [f"a{i}" for i in range(BITS)] + [f"b{i}" for i in range(BITS)] + \
                [f"c{i}" for i in range(SPARE_INPUTS)]
        bits[3] = writer.xor2(bits[3], balanced(writer, names))
    path = tmp_path / f"{name}.v"
    path.write_text(writer.text([bit if bit is not None else "1'b0" for bit in bits], enable))
    return str(path)


def test_products_of_a_group_that_is_not_proved_are_proved_one_at_a_time(tmp_path):
    gold = multiplier(tmp_path, "gold", False)
    revised = multiplier(tmp_path, "revised", True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "120")
    assert result.returncode == 0, result.stdout + result.stderr
    found = re.search(r"(\d+) points proved by ABC in groups, 0 left", result.stdout)
    assert found and int(found.group(1)) >= 8, result.stdout
    log = (tmp_path / "work" / "abc.log").read_text()
    assert re.search(r"^== group 1: \d+ points, [\d.]+ s, stopped at its limit$", log, flags=re.M), log
    assert re.search(r"^== group 2: 1 points, [\d.]+ s, proved$", log, flags=re.M), log
    assert result.stdout.rstrip().endswith("PASS")


def test_product_differing_on_one_pattern_is_left_by_the_groups_and_found(tmp_path):
    gold = multiplier(tmp_path, "gold", False)
    revised = multiplier(tmp_path, "revised", True, fault=True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "120")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"points proved by ABC in groups, 1 left", result.stdout), result.stdout
    assert "differs\tp[3]$_DFF_P_/next\tABC" in (tmp_path / "points.tsv").read_text()
    assert result.stdout.rstrip().endswith("FAIL")


# Points that neither the groups nor the single points prove within their
# limits (here far too short) are proved by simulating every value of a cut of
# the swept miter; a cut too wide for the limit is split by setting the inputs
# of a node on it (a select of a few inputs) to each of their values. A product that differs on one input pattern is not proved
# there and is found different by ABC; without a C compiler nothing is proved
# by the cut and the points stay undecided.

def test_products_that_abc_leaves_are_proved_over_a_cut(tmp_path):
    gold = multiplier(tmp_path, "gold", False)
    revised = multiplier(tmp_path, "revised", True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001")
    assert result.returncode == 0, result.stdout + result.stderr
    found = re.search(r"(\d+) points proved by simulating every value of a cut, 0 left", result.stdout)
    assert found and int(found.group(1)) >= 8, result.stdout
    assert "proved\tp[11]$_DFF_P_/next\texhaustive" in (tmp_path / "points.tsv").read_text()
    log = (tmp_path / "work" / "abc.log").read_text()
    assert re.search(r"pairs, cut of 12, \d+ nodes above it: equal", log), log
    assert result.stdout.rstrip().endswith("PASS")


def test_a_cut_wider_than_the_limit_is_split_on_its_enable(tmp_path):
    gold = multiplier(tmp_path, "gold", False, enable=True)
    revised = multiplier(tmp_path, "revised", True, enable=True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001",
                     "--retry-timeout", "0", "--exhaustive-inputs", "16")
    assert result.returncode == 0, result.stdout + result.stderr
    log = (tmp_path / "work" / "abc.log").read_text()
    assert re.search(r"cut of \d\d: inputs i\d+ of n\d+ \(feeds \d+, cases' cuts of 12 at most, 0 wider than 16\) "
                     r"set to each value", log), log
    assert re.search(r"pairs, cut of 12, \d+ nodes above it: equal", log), log
    assert "equal by structure" in log
    assert result.stdout.rstrip().endswith("PASS")


def test_operand_bits_are_not_set_one_by_one(tmp_path):
    gold = multiplier(tmp_path, "gold", False)
    revised = multiplier(tmp_path, "revised", True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001",
                     "--retry-timeout", "0", "--exhaustive-inputs", "8", "--timeout", "60")
    log = (tmp_path / "work" / "abc.log").read_text()
    assert "cut of 12, no setting narrows it by 2 or more" in log, log
    assert "\texhaustive" not in (tmp_path / "points.tsv").read_text()


def test_product_differing_on_one_pattern_is_not_proved_over_a_cut(tmp_path):
    gold = multiplier(tmp_path, "gold", False)
    revised = multiplier(tmp_path, "revised", True, fault=True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001",
                     "--timeout", "300")
    assert result.returncode == 1, result.stdout + result.stderr
    log = (tmp_path / "work" / "abc.log").read_text()
    assert re.search(r"cut of 22, \d+ nodes above it: differs \d+ \d+", log), log
    points = (tmp_path / "points.tsv").read_text()
    assert "differs\tp[3]$_DFF_P_/next\tABC" in points
    assert "\texhaustive" not in points.split("p[3]$_DFF_P_/next")[1].splitlines()[0]
    assert result.stdout.rstrip().endswith("FAIL")


def test_without_a_compiler_the_cut_proves_nothing(tmp_path):
    gold = multiplier(tmp_path, "gold", False)
    revised = multiplier(tmp_path, "revised", True)
    result = compare(tmp_path, gold, revised, "--group-timeout", "0.001", "--point-timeout", "0.001",
                     "--cc", str(tmp_path / "no-compiler"), "--timeout", "5")
    assert "0 points proved by simulating every value of a cut" in result.stdout, result.stdout
    assert "cannot build the exhaustive simulator" in result.stdout
    assert "\texhaustive" not in (tmp_path / "points.tsv").read_text()


def test_a_set_of_nodes_that_is_no_cut_proves_nothing(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import netlist_equiv
    graph = netlist_equiv.Graph()
    a, b = graph.input(), graph.input()
    both = graph.conjoin(a, b)
    prover = netlist_equiv.CutProof(2, graph.left, graph.right, "no-simulator", str(tmp_path), 32, 4, 1,
                                    float("inf"), open(os.devnull, "w"))
    # the node above reads the inputs, which are not on the empty cut
    assert prover.simulate(graph, [(both, both ^ 1)], [], [both >> 1]).startswith("not a closed cut")
