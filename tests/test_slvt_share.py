import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases/slvt_share/tiny_cells.py")
SHARE = os.path.join(ROOT, "scripts/slvt_share")


def make_case(name, folder):
    subprocess.run([sys.executable, CASES, name, str(folder)], check=True)


def share(path, *options):
    return subprocess.run([sys.executable, SHARE, str(path), *options], capture_output=True, text=True)


@pytest.mark.parametrize("view", ["imr.def", "imr.v"])
def test_share_under_the_limit_passes(tmp_path, view):
    make_case("under", tmp_path)
    result = share(tmp_path / view)
    assert result.returncode == 0, result.stdout
    assert "14 standard cells" in result.stdout
    assert "SLVT            4   28.57%" in result.stdout
    assert "2 tap, 3 fill and 2 decap cells" in result.stdout
    assert "1 macro (fakeram_256x64 1)" in result.stdout


@pytest.mark.parametrize("view", ["imr.def", "imr.v"])
def test_share_over_the_limit_fails(tmp_path, view):
    make_case("over", tmp_path)
    result = share(tmp_path / view)
    assert result.returncode == 1, result.stdout
    assert "FAIL, SLVT is 42.86%" in result.stdout


def test_limit_option(tmp_path):
    make_case("over", tmp_path)
    assert share(tmp_path / "imr.def", "--limit", "45").returncode == 0
    assert share(tmp_path / "imr.def", "--limit", "42.8").returncode == 1


def test_unreadable_inputs_fail(tmp_path):
    make_case("under", tmp_path)
    design = tmp_path / "imr.def"
    text = design.read_text()

    short = tmp_path / "short.def"
    short.write_text(text.replace("COMPONENTS 22 ;", "COMPONENTS 23 ;"))
    assert share(short).returncode == 2

    flavour = tmp_path / "flavour.def"
    flavour.write_text(text.replace("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_X", 1))
    assert share(flavour).returncode == 2

    empty = tmp_path / "empty.def"
    empty.write_text("DESIGN imr ;\nEND DESIGN\n")
    assert share(empty).returncode == 2

    cut = tmp_path / "cut.v"
    cut.write_text((tmp_path / "imr.v").read_text().rsplit("endmodule", 1)[0])
    assert share(cut).returncode == 2

    assert share(tmp_path / "missing.def").returncode == 2
    assert share(tmp_path / "imr.txt").returncode == 2
