import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases/layout_check/tiny_block.py")
CHECK = os.path.join(ROOT, "scripts/check_layout.py")

# each broken copy of the tiny block, and the check that must catch it
FAILING = {
    "utilization_low": "utilization",
    "die_not_3_2": "die 3:2",
    "cell_in_keepout": "keep-out cells",
    "rail_in_keepout": "keep-out wires",
    "m3_in_keepout": "keep-out wires",
    "keepout_missing": "keep-out blockage",
    "keepout_moved": "keep-out blockage",
    "pin_wrong_side": "pin sides",
    "pin_without_rule": "pin sides",
    "macro_rotated": "macro orientation",
    "macro_pins_to_edge": "macro pin edges",
    "signal_above_m7": "signal layers",
    "config_layer": "MAX_ROUTING_LAYER",
    "chain_broken": "chains traced",
    "chain_crosses_domain": "chain domains",
    "chain_unbalanced": "chains on clk",
    "chain_report_mismatch": "chain report",
    "chain_ends_on_first_stage": "chain ends",
    "scan_enable_unbuffered": "scan_en tree",
}


def run_case(name, folder):
    subprocess.run([sys.executable, CASES, name, str(folder)], check=True)
    return subprocess.run(
        [sys.executable, CHECK, str(folder / "block.def"), "--config", str(folder / "config.mk"),
         "--chains", str(folder / "scan_chains.tsv")],
        capture_output=True, text=True,
    )


def test_good_block_passes(tmp_path):
    result = run_case("good", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout


@pytest.mark.parametrize("name", sorted(FAILING))
def test_broken_block_fails(name, tmp_path):
    result = run_case(name, tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    failed = [line.split(None, 1)[1] for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert any(line.startswith(FAILING[name]) for line in failed), result.stdout
