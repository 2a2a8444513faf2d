import json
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


def derived_tree(folder, *changes):
    """The reference design of tests/cases/compare with the width define of rtl/imr.sv and some line changes."""
    text = open(os.path.join(DESIGNS, "reference/rtl/imr.sv")).read()
    text = text.replace("module imr (", "`ifndef IMR_RQ_LANES\n`define IMR_RQ_LANES 4\n`endif\n\n"
                        "module imr #(\n  parameter int RQ_LANES = `IMR_RQ_LANES\n) (", 1)
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    os.makedirs(folder / "rtl")
    (folder / "rtl/imr.sv").write_text(text)
    return folder


def design_file(path, defines):
    path.write_text(json.dumps({"top": "imr", "defines": defines}))
    return path


def compare_derived(work, reference, current, *options):
    return subprocess.run(
        [sys.executable, COMPARE, "--reference-dir", str(reference), "--current-dir", str(current),
         "--cases", os.path.join(DESIGNS, "vectors"), "--work", str(work), *options],
        capture_output=True, text=True, timeout=120,
    )


EIGHT_LANE_FAULT = ("rec_data <= src_data;", "rec_data <= (RQ_LANES == 8) ? ~src_data : src_data;")


def test_eight_lanes_equal_designs_pass(tmp_path):
    reference = derived_tree(tmp_path / "reference")
    current = derived_tree(tmp_path / "current")
    design = design_file(tmp_path / "rq8.json", ["IMR_RQ_LANES=8"])
    result = compare_derived(tmp_path / "work", reference, current, "--design", str(design), "--lanes", "8")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lanes: reference 8, current 8" in result.stdout
    assert "EQUAL over 532 cycles" in result.stdout


def test_eight_lane_fault_fails_only_with_the_defines(tmp_path):
    reference = derived_tree(tmp_path / "reference")
    current = derived_tree(tmp_path / "current", EIGHT_LANE_FAULT)
    design = design_file(tmp_path / "rq8.json", ["IMR_RQ_LANES=8"])
    result = compare_derived(tmp_path / "work8", reference, current, "--design", str(design), "--lanes", "8")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(differs in rec_data)" in result.stdout and "DIFFERENT in" in result.stdout
    result = compare_derived(tmp_path / "work4", reference, current, "--lanes", "4")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lanes: reference 4, current 4" in result.stdout


def test_define_that_misses_the_width_fails(tmp_path):
    reference = derived_tree(tmp_path / "reference")
    current = derived_tree(tmp_path / "current", EIGHT_LANE_FAULT)
    design = design_file(tmp_path / "rq8.json", ["IMR_LANES=8"])
    result = compare_derived(tmp_path / "work", reference, current, "--design", str(design), "--lanes", "8")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "lanes: reference 4, current 4" in result.stdout
    assert "both sides must elaborate 8 requantizer lanes" in result.stdout and "NOT COMPARED" in result.stdout


def test_lanes_without_the_parameter_fail(tmp_path):
    result = compare_derived(tmp_path, os.path.join(DESIGNS, "reference"), os.path.join(DESIGNS, "equal"),
                             "--lanes", "4")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "NOT COMPARED" in result.stdout


def test_unreadable_design_file_fails(tmp_path):
    design = tmp_path / "broken.json"
    design.write_text('{"defines": ["IMR_RQ_LANES=8"')
    result = compare_derived(tmp_path / "work", os.path.join(DESIGNS, "reference"), os.path.join(DESIGNS, "equal"),
                             "--design", str(design))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot read the defines" in result.stdout and "NOT COMPARED" in result.stdout


def test_scan_out_is_compared(tmp_path):
    reference = derived_tree(tmp_path / "reference")
    current = derived_tree(tmp_path / "current", ("assign scan_out = '0;", "assign scan_out = {17'b0, lvl_valid};"))
    result = compare_derived(tmp_path / "work", reference, current)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(differs in scan_out)" in result.stdout


def test_reference_file_with_two_commits_fails(tmp_path):
    holder = tmp_path / "reference_commit"
    holder.write_text("5077780\n7924089\n")
    result = subprocess.run(
        [sys.executable, COMPARE, "--reference-file", str(holder), "--work", str(tmp_path / "work")],
        capture_output=True, text=True, timeout=60,
    )
    assert result.returncode == 2, result.stdout + result.stderr
    assert "must hold exactly one commit id" in result.stdout

