import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/memory_hold/sta.tsv"


def run(tmp_path, text, *options):
    folder = tmp_path / "timing/func/FF"
    folder.mkdir(parents=True)
    (folder / "sta.tsv").write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts/memory_hold.py"), str(tmp_path), *options],
                          capture_output=True, text=True)


def test_every_pin_over_the_floor(tmp_path):
    result = run(tmp_path, CASE.read_text(), "--pins", "3")
    assert result.returncode == 0, result.stderr
    assert "pass, 0 of 3 SRAM input pins under 10 ps" in result.stdout
    assert "worst 13.4 ps" in result.stdout


def test_a_pin_under_the_floor_fails(tmp_path):
    result = run(tmp_path, CASE.read_text(), "--pins", "3", "--floor", "15")
    assert result.returncode == 1
    assert "FAIL, 1 of 3" in result.stdout


def test_missing_pins_fail(tmp_path):
    result = run(tmp_path, CASE.read_text(), "--pins", "1260")
    assert result.returncode != 0
    assert "times 3 SRAM input pins, not 1260" in result.stderr


def test_unreadable_slack_fails(tmp_path):
    text = CASE.read_text().replace("0.0161", "n/a")
    result = run(tmp_path, text, "--pins", "3")
    assert result.returncode != 0
    assert "no slack" in result.stderr


def test_missing_run_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/memory_hold.py"), str(tmp_path / "none")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
