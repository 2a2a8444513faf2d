import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/hold_spread.py"
sys.path.insert(0, str(ROOT / "scripts"))

import hold_spread  # noqa: E402

RAM = "u_lvl_out.g_buffer[1].u_buffer.g_64x256.u_ram"


def flow_json(path, slacks):
    checks = [{"endpoint": name, "slack": slack * 1e-12} for name, slack in slacks.items()]
    path.write_text("[INFO] a message ahead of the paths\n" + json.dumps({"checks": checks}))


def signoff_tsv(path, slacks):
    lines = ["sdc\tcreate_clock\t-name\tclk"]
    for name, slack in slacks.items():
        lines.append(f"slack\tmin\thold\t0\t{slack / 1000:.6f}\t{name}\tstart/QN")
        lines.append(f"slack\tmax\tsetup\t0\t0.500000\t{name}\tstart/QN")
    path.write_text("\n".join(lines) + "\n")


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_classes():
    assert hold_spread.endpoint_class(f"{RAM}/wd_in[245]") == "memory"
    assert hold_spread.endpoint_class("u_rec_out.g_fifo[0].u_fifo.g_128x64.u_ram/waddr_in[3]") == "memory"
    assert hold_spread.endpoint_class("u_requant.rq_levels[172]$_DFFE_PP_/SI") == "SI"
    assert hold_spread.endpoint_class("u_satd.mode[1][0]$_DFF_P_/D") == "D"
    assert hold_spread.endpoint_class("lvl_data[3]") == "other"


def test_spread_by_class(tmp_path):
    flow = {f"{RAM}/wd_in[1]": 12.0, f"{RAM}/wd_in[2]": 30.0, "u_a.q$_DFF_P_/D": 10.0, "u_b.q$_DFF_P_/SI": 9.0}
    later = {f"{RAM}/wd_in[1]": 8.0, f"{RAM}/wd_in[2]": 21.0, "u_a.q$_DFF_P_/D": 9.5, "u_b.q$_DFF_P_/SI": 9.5}
    flow_json(tmp_path / "flow.json", flow)
    signoff_tsv(tmp_path / "sta.tsv", later)
    result = run(tmp_path / "flow.json", tmp_path / "sta.tsv", "--below", 20, "--worst", 1)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    memory = next(line for line in lines if line.split()[:1] == ["memory"])
    # one SRAM pin under the bound, spread 12 - 8
    assert memory.split()[1:3] == ["1", "4.00"]
    assert any(line.split()[:2] == ["SI", "1"] and "-0.50" in line for line in lines)
    assert f"largest, memory: {RAM}/wd_in[1]: 12.00 -> 8.00" in result.stdout


def test_pin_at_two_clocks_counts_at_worst(tmp_path):
    path = tmp_path / "sta.tsv"
    path.write_text(f"slack\tmin\thold\t0\t0.012000\t{RAM}/wd_in[1]\ta/QN\n"
                    f"slack\tmin\thold\t0\t0.007000\t{RAM}/wd_in[1]\tb/QN\n")
    assert hold_spread.read_slacks(str(path)) == {f"{RAM}/wd_in[1]": 7.0}


def test_unreadable_line_fails(tmp_path):
    flow_json(tmp_path / "flow.json", {"u_a.q$_DFF_P_/D": 10.0})
    (tmp_path / "sta.tsv").write_text("slack\tmin\thold\t0\tnan?\tu_a.q$_DFF_P_/D\ta/QN\n")
    result = run(tmp_path / "flow.json", tmp_path / "sta.tsv")
    assert result.returncode != 0
    assert "no slack" in result.stderr


def test_missing_endpoint_fails(tmp_path):
    flow_json(tmp_path / "flow.json", {"u_a.q$_DFF_P_/D": 10.0})
    signoff_tsv(tmp_path / "sta.tsv", {"u_b.q$_DFF_P_/D": 5.0})
    result = run(tmp_path / "flow.json", tmp_path / "sta.tsv")
    assert result.returncode != 0
    assert "no slack" in result.stderr


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.json", tmp_path / "none.tsv")
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def test_no_paths_fails(tmp_path):
    (tmp_path / "flow.json").write_text("no paths here\n")
    signoff_tsv(tmp_path / "sta.tsv", {"u_b.q$_DFF_P_/D": 5.0})
    result = run(tmp_path / "flow.json", tmp_path / "sta.tsv")
    assert result.returncode != 0
    assert "no paths" in result.stderr
