import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases/reset_xcheck/tiny_imr.py")
XCHECK = os.path.join(ROOT, "scripts/reset_xcheck")


def run_case(name, folder, *options):
    subprocess.run([sys.executable, CASES, name, str(folder)], check=True)
    return check(folder / "netlist.v", folder, *options)


def check(netlist, folder, *options):
    return subprocess.run(
        [sys.executable, XCHECK, str(netlist), "--work", str(folder / "sim"), "--cycles", "200", *options],
        capture_output=True, text=True, timeout=120,
    )


def row(output, name):
    return next(line.split() for line in output.splitlines() if line.startswith(name + " "))


def test_outputs_known_after_reset(tmp_path):
    result = run_case("good", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "reset_xcheck: pass, 9 control outputs" in result.stdout
    assert row(result.stdout, "src_ready")[-4:] == ["208", "199", "0", "0"]


def test_flop_without_reset_fails(tmp_path):
    result = run_case("no_reset", tmp_path)
    assert result.returncode == 1, result.stdout
    assert row(result.stdout, "lvl_valid")[-3:] == ["200", "0", "11.760"]
    assert row(result.stdout, "src_ready")[-2:] == ["0", "0"]


def test_ready_in_reset_fails(tmp_path):
    result = run_case("early_ready", tmp_path)
    assert result.returncode == 1, result.stdout
    assert row(result.stdout, "src_ready")[-3:] == ["0", "8", "2.352"]


def test_missing_cell_model_fails(tmp_path):
    subprocess.run([sys.executable, CASES, "good", str(tmp_path)], check=True)
    netlist = tmp_path / "netlist.v"
    netlist.write_text(netlist.read_text().replace("INVx1_ASAP7_75t_R ready_invert", "INVx1_ASAP7_75t_Q ready_invert"))
    result = check(netlist, tmp_path)
    assert result.returncode == 1, result.stdout
    assert "FAIL" in result.stdout


def test_time_out_fails(tmp_path):
    result = run_case("good", tmp_path, "--cycles", "100000000", "--timeout", "1")
    assert result.returncode == 1, result.stdout
    assert "ran past 1 s" in result.stdout


def load_script():
    import importlib.machinery
    import importlib.util
    loader = importlib.machinery.SourceFileLoader("reset_xcheck", XCHECK)
    spec = importlib.util.spec_from_loader("reset_xcheck", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def test_rtl_takes_the_design_files_defines():
    script = load_script()
    assert "+define+IMR_RQ_LANES=8" in script.rtl_sources("designs/imr_rq8.json")
    assert not [word for word in script.rtl_sources("design.json") if word.startswith("+define+")]


def test_malformed_define_fails(tmp_path):
    design = tmp_path / "design.json"
    design.write_text('{"files": ["rtl/imr.sv"], "defines": ["IMR_RQ_LANES = 8"]}')
    result = subprocess.run([sys.executable, XCHECK, "--rtl", "--design", str(design), "--work", str(tmp_path / "sim")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "not a NAME or NAME=VALUE word" in result.stderr
