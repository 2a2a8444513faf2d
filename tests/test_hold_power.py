import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/hold_power.py"
sys.path.insert(0, str(ROOT / "scripts"))

import hold_power  # noqa: E402

LIBERTY = """library (tiny) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
}
"""

NETLIST = """module imr (a, y);
 input a;
 output y;
 BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(y));
endmodule
"""


def make_case(folder):
    """Inputs that the script reads before any timer session, each well formed."""
    platform = folder / "platform"
    lefs, macro_lefs, libs, macro_libs = hold_power.kit_files(platform)
    for path in lefs + macro_lefs + libs + macro_libs:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("")
    libs[0].write_text(LIBERTY)
    lefs[1].write_text("MACRO BUFx2_ASAP7_75t_R\n  SIZE 0.27 BY 0.27 ;\nEND BUFx2_ASAP7_75t_R\n")

    signoff = folder / "signoff"
    for part in ("power", "activity", "parasitics"):
        (signoff / part).mkdir(parents=True)
    (signoff / "parasitics/FF.spef").write_text("")
    figures = {"power_mw": 1.0, "clock_power_mw": 0.1, "sequential_power_mw": 0.1,
               "combinational_power_mw": 0.1, "macro_power_mw": 0.7, "leakage_power_mw": 0.01}
    (signoff / "report.json").write_text(json.dumps({"figures": figures}))
    (signoff / "power/instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "hold1\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t1e-9\t2.001e-6\n")
    (signoff / "activity/activity.tcl").write_text('set "::so::activity(hold1.A)" {1e6 0.5}\n')
    (folder / "limits.toml").write_text("[power.macro_mw]\nfakeram_256x64 = 2.0\n")
    (folder / "imr.v").write_text(NETLIST)
    for name in ("imr.def", "cts.def"):
        (folder / name).write_text("")
    return platform, signoff


def run(folder, platform, signoff, *extra):
    command = [sys.executable, str(SCRIPT), "--netlist", str(folder / "imr.v"), "--def", str(folder / "imr.def"),
               "--tree-def", str(folder / "cts.def"), "--signoff", str(signoff),
               "--limits", str(folder / "limits.toml"), "--out", str(folder / "out.txt"),
               "--json", str(folder / "out.json"), "--work", str(folder / "work"), "--platform", str(platform),
               "--openroad", "false", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_missing_file_fails(tmp_path):
    platform, signoff = make_case(tmp_path)
    (tmp_path / "imr.v").unlink()
    result = run(tmp_path, platform, signoff)
    assert result.returncode == 2
    assert "imr.v: no such file" in result.stderr
    assert not (tmp_path / "out.json").exists()


def test_missing_base_layout_fails(tmp_path):
    platform, signoff = make_case(tmp_path)
    result = run(tmp_path, platform, signoff, "--base-def", str(tmp_path / "base.def"))
    assert result.returncode == 2
    assert "base.def: no such file" in result.stderr


def test_unparsed_power_line_fails(tmp_path):
    platform, signoff = make_case(tmp_path)
    table = signoff / "power/instances.tsv"
    table.write_text(table.read_text() + "hold2\tBUFx2_ASAP7_75t_R\tn/a\t0\t0\t0\n")
    result = run(tmp_path, platform, signoff)
    assert result.returncode == 2
    assert "instances.tsv:3: unreadable power figures" in result.stderr


def test_unparsed_activity_line_fails(tmp_path):
    platform, signoff = make_case(tmp_path)
    activity = signoff / "activity/activity.tcl"
    activity.write_text(activity.read_text() + "set ::so::activity(hold1.Y) 1e6\n")
    result = run(tmp_path, platform, signoff)
    assert result.returncode == 2
    assert "activity.tcl:2: unreadable line" in result.stderr


def test_unparsed_netlist_statement_fails(tmp_path):
    platform, signoff = make_case(tmp_path)
    (tmp_path / "imr.v").write_text(NETLIST.replace(" input a;", " input a;\n always @(a) ;"))
    result = run(tmp_path, platform, signoff)
    assert result.returncode == 2
    assert "unreadable statement at 'always'" in result.stderr


def test_path_classes():
    path = {"start_cell": "SDFHx1_ASAP7_75t_R", "start_pin": "CLK", "end_cell": "SDFHx1_ASAP7_75t_R",
            "end_pin": "D", "launch": "clk", "capture": "clk"}
    assert hold_power.path_class(path) == "register to register"
    assert hold_power.path_class(dict(path, end_pin="SI")) == "scan neighbour"
    assert hold_power.path_class(dict(path, start_cell="port", start_pin="-")) == "input port"
    assert hold_power.path_class(dict(path, capture="hclk")) == "clock crossing"
    assert hold_power.path_class(dict(path, end_cell="fakeram_256x64", end_pin="wd_in[3]")) == "memory pin"
    assert hold_power.path_class(None) == "no timed path"
