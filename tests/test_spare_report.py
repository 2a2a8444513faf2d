import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts/spare_report.py")

USED = "spare\ttype\tx_um\ty_um\tdrives\tfor\n" \
       "spare_inv_3\tINVx1_ASAP7_75t_L\t1.000\t2.000\tspare_inv_3_y\ttap_0\n" \
       "spare_nand2_1\tNAND2x1_ASAP7_75t_L\t3.000\t2.000\tspare_nand2_1_y\tremap_4\n"
LEFT = "type\tleft\nINVx1_ASAP7_75t_L\t5\nNAND2x1_ASAP7_75t_L\t2\nBUFx2_ASAP7_75t_L\t4\n"
FIGURES = {"nets_rerouted": 17, "cells_added": 0, "cells_removed": 0, "cells_resized": 0, "cells_moved": 0}


def run(tmp_path, used=USED, left=LEFT, figures=FIGURES):
    (tmp_path / "used.tsv").write_text(used)
    (tmp_path / "left.tsv").write_text(left)
    (tmp_path / "report.json").write_text(json.dumps({"name": "imr_eco", "verdict": "PASS", "figures": figures}))
    out = tmp_path / "spares.txt"
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "used.tsv"), str(tmp_path / "left.tsv"),
                             str(tmp_path / "report.json"), "-o", str(out)], capture_output=True, text=True)
    return result, out


def test_report_lists_the_spares_and_the_figures(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "nets_rerouted\t17" in text
    assert "INVx1_ASAP7_75t_L\t1\t5" in text
    assert "BUFx2_ASAP7_75t_L\t0\t4" in text
    assert "total\t2\t11" in text
    assert "spare_nand2_1\tNAND2x1_ASAP7_75t_L\t3.000\t2.000\tspare_nand2_1_y\tremap_4" in text


def test_report_fails_without_the_frozen_figures(tmp_path):
    figures = dict(FIGURES)
    del figures["nets_rerouted"]
    result, out = run(tmp_path, figures=figures)
    assert result.returncode != 0
    assert "nets_rerouted" in result.stderr
    assert not out.exists()


def test_report_fails_on_an_empty_list(tmp_path):
    result, out = run(tmp_path, used="spare\ttype\tx_um\ty_um\tdrives\tfor\n")
    assert result.returncode != 0
    assert not out.exists()
