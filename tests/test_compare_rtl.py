import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPARE = os.path.join(ROOT, "scripts/compare_rtl")
DESIGNS = os.path.join(ROOT, "tests/cases/compare")


def compare(work, current, vectors=os.path.join(DESIGNS, "vectors")):
    return subprocess.run(
        [sys.executable, COMPARE, "--reference-dir", os.path.join(DESIGNS, "reference"),
         "--current-dir", os.path.join(DESIGNS, current), "--cases", str(vectors), "--work", str(work)],
        capture_output=True, text=True, timeout=120,
    )


def test_equal_designs_pass(tmp_path):
    result = compare(tmp_path, "equal")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "EQUAL over 532 cycles" in result.stdout


def test_delayed_output_fails(tmp_path):
    result = compare(tmp_path, "delayed")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "first difference at cycle 23 (differs in rec_data)" in result.stdout
    assert "DIFFERENT in" in result.stdout


def test_unfinished_run_fails(tmp_path):
    vectors = tmp_path / "vectors"
    shutil.copytree(os.path.join(DESIGNS, "vectors"), vectors)
    meta = (vectors / "meta.hex").read_text().splitlines()
    meta[2] = "%08x" % 7
    (vectors / "meta.hex").write_text("\n".join(meta) + "\n")
    result = compare(tmp_path / "work", "equal", vectors)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "run did not finish" in result.stdout and "NOT COMPARED" in result.stdout


def test_unknown_commit_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, COMPARE, "--reference", "no-such-commit", "--work", str(tmp_path)],
        capture_output=True, text=True, timeout=60,
    )
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not a commit" in result.stdout
