import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases/scan_shift/tiny_chains.py")
SHIFT = os.path.join(ROOT, "scripts/scan_shift")


def run_case(name, folder):
    subprocess.run([sys.executable, CASES, name, str(folder)], check=True)
    return subprocess.run(
        [sys.executable, SHIFT, str(folder / "netlist.v"), str(folder / "scan_chains.tsv"), "--work", str(folder / "sim")],
        capture_output=True, text=True,
    )


def test_chains_deliver_the_pattern(tmp_path):
    result = run_case("good", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "all 3 chains" in result.stdout


def test_broken_chain_fails(tmp_path):
    result = run_case("broken", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain  2 hclk" in result.stdout and "FAIL" in result.stdout
    assert "chain  0 clk" in result.stdout and "chain  1 clk" in result.stdout


def test_wrong_length_fails(tmp_path):
    subprocess.run([sys.executable, CASES, "good", str(tmp_path)], check=True)
    report = tmp_path / "scan_chains.tsv"
    report.write_text(report.read_text().replace("1\tclk\t2\t", "1\tclk\t3\t"))
    result = subprocess.run(
        [sys.executable, SHIFT, str(tmp_path / "netlist.v"), str(report), "--work", str(tmp_path / "sim")],
        capture_output=True, text=True,
    )
    assert result.returncode == 1, result.stdout + result.stderr
