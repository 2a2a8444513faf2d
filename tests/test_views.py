import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
sys.path.insert(0, str(ROOT / "scripts"))

import check_views  # noqa: E402
import worst_paths  # noqa: E402

needs_tclsh = pytest.mark.skipif(shutil.which("tclsh") is None, reason="tclsh is not installed")


def view_sdc(sdc, reference, out, free=None, period=None):
    env = dict(os.environ)
    env.pop("SCAN_ENABLE_FREE", None)
    env.pop("IMR_CLK_PERIOD", None)
    if free is not None:
        env["SCAN_ENABLE_FREE"] = free
    if period is not None:
        env["IMR_CLK_PERIOD"] = period
    return subprocess.run(["tclsh", str(ROOT / "scripts/view_sdc.tcl"), str(sdc), str(reference), str(out)],
                          capture_output=True, text=True, env=env)


@needs_tclsh
def test_view_sdc_is_plain(tmp_path):
    out = tmp_path / "mode.sdc"
    result = view_sdc(CASES / "view_sdc/mode.sdc", CASES / "view_sdc/reference.txt", out)
    assert result.returncode == 0, result.stderr
    assert out.read_text() == (CASES / "view_sdc/mode_plain.sdc").read_text()
    assert check_views.plain_sdc_faults(out) == []


@needs_tclsh
def test_view_sdc_follows_the_condition(tmp_path):
    out = tmp_path / "mode.sdc"
    result = view_sdc(CASES / "view_sdc/mode.sdc", CASES / "view_sdc/reference.txt", out, free="1")
    assert result.returncode == 0, result.stderr
    assert "set_case_analysis" not in out.read_text()


@needs_tclsh
@pytest.mark.parametrize("period, lines", [
    (None, ["create_clock -name clk -period 1176 [get_ports clk]", "-max 470 [get_ports {data[*] valid}]",
            "set_max_delay 1176 -from"]),
    ("1000", ["create_clock -name clk -period 1000 [get_ports clk]", "-max 400 [get_ports {data[*] valid}]",
              "set_max_delay 1000 -from"]),
])
def test_view_sdc_takes_the_grade_period(tmp_path, period, lines):
    out = tmp_path / "grade.sdc"
    result = view_sdc(CASES / "view_sdc/grade.sdc", CASES / "view_sdc/reference.txt", out, period=period)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    for line in lines:
        assert line in text
    assert "imr_share" not in text and "$clk_period" not in text
    assert check_views.plain_sdc_faults(out) == []


@needs_tclsh
def test_view_sdc_refuses_an_unknown_call(tmp_path):
    sdc = tmp_path / "bad.sdc"
    sdc.write_text((CASES / "view_sdc/grade.sdc").read_text() + "set_load [imr_share nothing] [all_outputs]\n")
    result = view_sdc(sdc, CASES / "view_sdc/reference.txt", tmp_path / "out.sdc")
    assert result.returncode == 1
    assert "cannot evaluate" in result.stderr
    assert not (tmp_path / "out.sdc").exists()


@needs_tclsh
@pytest.mark.parametrize("line, message", [
    ("foreach port {a b} { set_load 1 $port }", "not an SDC command"),
    ("set_load 1 $nowhere", "no value for $nowhere"),
    ("set_input_delay $core -max 1 [get_ports a]", "not expanded"),
    ("source other.sdc", "sources another file"),
    ("set fabric [at_mean_arrival hclk]", "no reference register for hclk"),
    ("set_load 1 [get_ports {a b}", "unfinished command"),
])
def test_view_sdc_refuses(tmp_path, line, message):
    sdc = tmp_path / "bad.sdc"
    sdc.write_text((CASES / "view_sdc/mode.sdc").read_text() + line + "\n")
    result = view_sdc(sdc, CASES / "view_sdc/reference.txt", tmp_path / "out.sdc")
    assert result.returncode == 1
    assert message in result.stderr
    assert not (tmp_path / "out.sdc").exists()


def test_plain_sdc_faults_finds_tcl():
    faults = check_views.plain_sdc_faults(CASES / "view_sdc/mode.sdc")
    text = "\n".join(faults)
    assert "mode.sdc:8: not an SDC command: if" in text
    assert "mode.sdc:14: not an SDC command: source" in text
    assert "mode.sdc:19: list expansion" in text
    assert "mode.sdc:19: Tcl variable" in text


def test_session_log_faults(tmp_path):
    log = tmp_path / "session.log"
    log.write_text("\n".join([
        "check_views: step kit",
        "[WARNING STA-1212] kit.lib line 3, timing group from output port.",
        "check_views: step sdc",
        "[WARNING STA-0363] pin 'u_a/CK' not found.",
        "check_views: result clocks count 2",
        "check_views: step done",
    ]))
    results, faults = check_views.read_session("block", 0, log)
    assert results["clocks"] == {"count": "2"}
    assert faults == ["block: sdc: [WARNING STA-0363] pin 'u_a/CK' not found."]


def test_session_that_stops_fails(tmp_path):
    log = tmp_path / "session.log"
    log.write_text("check_views: step kit\ncheck_views: step spef\n")
    _, faults = check_views.read_session("block", 0, log)
    assert faults == ["block: the session stopped at step spef"]


def test_top_netlist_brings_out_every_port(tmp_path):
    netlist = tmp_path / "imr.v"
    netlist.write_text("module imr (clk,\n    data,\n    ready);\n input clk;\n input [7:0] data;\n"
                       " output ready;\n\n BUFx2_ASAP7_75t_R u_buf (.A(clk), .Y(ready));\nendmodule\n")
    top = tmp_path / "top.v"
    assert check_views.write_top(netlist, top) == 3
    text = top.read_text()
    assert "input [7:0] data;" in text
    assert ".data(data)" in text


def test_worst_path_rows():
    rows = worst_paths.read_paths(CASES / "worst_paths/paths.json")
    loop, source, line = rows
    assert loop["unit"] == "u_requant -> u_inv_xform"
    assert loop["depth"] == 3
    assert loop["slack"] == pytest.approx(25.46)
    assert source["unit"] == "port -> u_src_ingest"
    assert source["depth"] == 1
    assert source["endpoint"].endswith("(fakeram_256x128)")
    assert line["unit"] == "u_edge_store -> port"
    assert line["startpoint"].endswith("(fakeram_256x64)")
    assert line["slack"] == pytest.approx(-1.5)
