import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests/cases/eco_netlist")
LIBERTY = os.path.join(CASE, "cells.lib")


def patch(tmp_path):
    output = tmp_path / "patch.tsv"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/eco_patch.py"), os.path.join(CASE, "base.v"),
                             os.path.join(CASE, "revision.v"), "--liberty", LIBERTY, "-o", str(output)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return output.read_text()


def merge(tmp_path, text):
    (tmp_path / "given.tsv").write_text(text)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts/eco_netlist.py"), os.path.join(CASE, "base.v"),
                           os.path.join(CASE, "revision.v"), str(tmp_path / "given.tsv"), "--liberty", LIBERTY,
                           "-o", str(tmp_path / "merged.v")], capture_output=True, text=True)


def test_changed_cone_replaced_and_dead_gate_swept(tmp_path):
    result = merge(tmp_path, patch(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "1 pins rewired, 1 registers and 2 cone cells added, 1 dead cells removed" in result.stdout
    text = (tmp_path / "merged.v").read_text()
    assert " g2 " not in text
    assert "XOR2xp5_ASAP7_75t_R eco_0" in text
    assert ".D(eco_net_2)" in text.split("r2$_DFF_P_")[1].split(");")[0]


def test_missed_changed_pin_fails(tmp_path):
    text = ("# changed pins 0, new registers 1, cone cells 1\n"
            "flop\tr3$_DFF_P_\tSDFHx1_ASAP7_75t_R\tport:clk\n"
            "pin\tr3$_DFF_P_\tD\tnet:eco_net_0\n"
            "cell\teco_0\tINVx1_ASAP7_75t_R\n")
    result = merge(tmp_path, text)
    assert result.returncode != 0
    assert "differs at r2$_DFF_P_/D" in result.stderr


def test_cone_count_mismatch_fails(tmp_path):
    text = patch(tmp_path).replace("cone cells 2", "cone cells 3")
    result = merge(tmp_path, text)
    assert result.returncode != 0
    assert "2 cells in the cones, the patch has 3" in result.stderr


def test_unreadable_line_fails(tmp_path):
    result = merge(tmp_path, patch(tmp_path) + "move\teco_0\n")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
