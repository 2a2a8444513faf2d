import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts/eco_frozen.py")

CELLS = """change\tcell\tbase\tlayout
added\tu_mb_ctrl.scan_empty$_DFFE_PP_\t\tSDFHx1_ASAP7_75t_R
added\tu_mb_ctrl.scan_single$_DFFE_PP_\t\tSDFHx1_ASAP7_75t_R
added\teco_0\t\tINVx1_ASAP7_75t_L
removed\t_064404_\tAO332x1_ASAP7_75t_R\t
removed\t_064400_\tINVx1_ASAP7_75t_R\t
"""


def run(tmp_path, text):
    (tmp_path / "cells.tsv").write_text(text)
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "cells.tsv"), str(tmp_path / "frozen.toml")],
                          capture_output=True, text=True)


def test_registers_and_removed_cells_are_excepted(tmp_path):
    result = run(tmp_path, CELLS)
    assert result.returncode == 0, result.stderr
    assert "2 registers added, 2 cells removed" in result.stdout
    text = (tmp_path / "frozen.toml").read_text()
    assert '"u_mb_ctrl.scan_single$_DFFE_PP_",\n  "_064400_",\n  "_064404_",' in text
    assert "eco_0" not in text


def test_unknown_change_fails(tmp_path):
    result = run(tmp_path, CELLS.replace("removed\t_064400_", "swapped\t_064400_"))
    assert result.returncode != 0
    assert "unknown change swapped" in result.stderr


def test_missing_register_fails(tmp_path):
    result = run(tmp_path, "\n".join(line for line in CELLS.splitlines() if "scan_single" not in line) + "\n")
    assert result.returncode != 0
    assert "expected two added registers, found 1" in result.stderr
