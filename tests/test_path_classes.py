import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/path_classes"
SCRIPT = ROOT / "scripts/path_classes.py"
sys.path.insert(0, str(ROOT / "scripts"))

import path_classes  # noqa: E402

PORT_CLASSES = {"rec_ready", "lvl_ready", "iedge_line_memories", "memory_writes"}


def sample():
    return path_classes.read_facts((CASE / "facts.tsv").read_text(), "facts.tsv")


def every_class(text):
    """The sample's two paths copied to every class: the port path to the port classes."""
    header = [line for line in text.splitlines() if line.split("\t")[0] not in ("class", "path", "point", "failing",
                                                                                  "done")]
    lines = list(header)
    for name, _ in path_classes.CLASSES:
        source = "rec_ready" if name in PORT_CLASSES else "memory_reads"
        for line in text.splitlines():
            fields = line.split("\t")
            if fields[0] in ("class", "path", "point", "failing") and fields[1] == source:
                fields[1] = name
                if fields[0] == "class":
                    fields[2] = str(CASE / f"{source}.rpt")
                lines.append("\t".join(fields))
    return "\n".join(lines + ["done"]) + "\n"


def test_register_path():
    path = sample()["paths"]["memory_reads"][1]
    row = path_classes.summarize(path)
    assert row["startpoint"] == "u_src_ingest.g_buffer[0].u_buffer.g_256x128.u_ram"
    assert row["depth"] == 3
    assert row["launch_ps"] == pytest.approx(239.8, abs=0.01)
    assert row["cell_ps"] == pytest.approx(55.243 + 68.963 + 133.607, abs=0.01)
    assert row["wire_ps"] == pytest.approx(1.174 + 0.074 + 28.582 + 12.704, abs=0.01)
    assert row["launch_ps"] + row["cell_ps"] + row["wire_ps"] == pytest.approx(540.148, abs=0.01)
    assert row["vt"] == {"LVT": 0, "RVT": 3, "SLVT": 0}
    assert row["fanout"]["count"] == 2


def test_port_path_takes_the_driving_cell_into_launch():
    facts = sample()
    path = facts["paths"]["rec_ready"][1]
    drive = path_classes.port_drive((CASE / "rec_ready.rpt").read_text(), "rec_ready", 545.0, path["slack"])
    assert drive == pytest.approx(44.863)
    row = path_classes.summarize(path, drive)
    assert row["startpoint"] == "rec_ready"
    assert row["clock_ps"] is None
    assert row["launch_ps"] == pytest.approx(589.863, abs=0.001)
    assert row["depth"] == 13
    assert row["vt"] == {"LVT": 0, "RVT": 0, "SLVT": 13}
    assert row["cell_ps"] == pytest.approx(339.413, abs=0.01)
    assert row["wire_ps"] == pytest.approx(13.195, abs=0.01)
    assert row["fanout"] == {"count": 6, "net": "_022056_", "driver": "_075743_/Y"}


def test_candidates_and_winner():
    facts = sample()
    assert facts["winner"] == "u_mb_ctrl.pred_sel_mode"
    lines = path_classes.candidate_lines(facts)
    assert "u_mb_ctrl.pred_sel_mode" in lines[1] and lines[1].endswith("chosen")


def test_every_class_gives_a_row(tmp_path):
    facts = path_classes.read_facts(every_class((CASE / "facts.tsv").read_text()))
    reports = {name: Path(report).read_text() for name, report in facts["classes"].items()}
    rows = path_classes.class_rows(facts, reports)
    assert [row["class"] for row in rows] == [name for name, _ in path_classes.CLASSES]
    text = path_classes.table(rows, with_clock=False)
    assert len(text) == 2 + len(path_classes.CLASSES)
    assert "-18.1" in text[2 + 5]


@pytest.mark.parametrize("line, message", [
    ("point\trec_ready\t1\trec_ready\t\tport\trec_ready\t545.0", "a point line has 8 fields, this one 7"),
    ("failing\trec_ready\ttwo", "'two' is not a count"),
    ("path\trec_ready\t1\tfast\tx/D\t-", "'fast' is not a number"),
    ("point\tlvl_ready\t1\tlvl_ready\t\tport\tlvl_ready\t1.0\t1", "lvl_ready, which has no path line"),
    ("slack\t-3", "unknown line"),
])
def test_malformed_line_fails(line, message):
    with pytest.raises(path_classes.ParseError, match=message):
        path_classes.read_facts((CASE / "facts.tsv").read_text() + line + "\n")


def test_class_without_path_fails():
    text = "\n".join(line for line in every_class((CASE / "facts.tsv").read_text()).splitlines()
                     if not line.startswith(("path\tsatd\t", "point\tsatd\t")))
    facts = path_classes.read_facts(text)
    reports = {name: Path(report).read_text() for name, report in facts["classes"].items()}
    with pytest.raises(path_classes.ParseError, match="class satd: no path found"):
        path_classes.class_rows(facts, reports)


def test_port_without_its_line_fails():
    report = (CASE / "rec_ready.rpt").read_text().replace("rec_ready (in)", "rec_ready")
    with pytest.raises(path_classes.ParseError, match="no path from port rec_ready"):
        path_classes.port_drive(report, "rec_ready", 545.0, -18.111568)


def test_cell_without_threshold_fails():
    path = sample()["paths"]["memory_reads"][1]
    for point in path["points"]:
        if point["instance"] == "_069140_":
            point["cell"] = "AO32x1"
    with pytest.raises(path_classes.ParseError, match="AO32x1 has no threshold suffix"):
        path_classes.summarize(path)


# the script end to end, with a stand-in for the timer that writes the sample
STUB = """import os, shutil, sys
work = os.environ["CLASSES_WORK"]
shutil.copy(sys.argv[1], os.path.join(work, "facts.tsv"))
sys.exit(int(sys.argv[2]))
"""


def run(tmp_path, facts_text, status=0, missing=None):
    kit = tmp_path / "kit"
    kit.mkdir(exist_ok=True)
    names = {"def": "imr.def", "sdc": "func.sdc", "lef": "tech.lef", "lib": "cells_SS_nldm.lib",
             "macro": "fakeram.lib", "rc": "setRC.tcl"}
    for key, name in names.items():
        if key != missing:
            (kit / name).write_text("")
    (tmp_path / "facts.tsv").write_text(facts_text)
    (tmp_path / "stub.py").write_text(STUB)
    timer = tmp_path / "timer"
    timer.write_text(f"#!/bin/sh\nexec {sys.executable} {tmp_path / 'stub.py'} {tmp_path / 'facts.tsv'} {status}\n")
    timer.chmod(0o755)
    command = [sys.executable, str(SCRIPT), "--def", str(kit / names["def"]), "--sdc", str(kit / names["sdc"]),
               "--period", "1000", "--lefs", str(kit / names["lef"]), "--libs", str(kit / names["lib"]),
               "--macro-libs", str(kit / names["macro"]), "--rc", str(kit / names["rc"]),
               "--work", str(tmp_path / "work"), "--openroad", str(timer), "--json", str(tmp_path / "out.json")]
    return subprocess.run(command, capture_output=True, text=True)


def test_script_writes_table_and_json(tmp_path):
    result = run(tmp_path, every_class((CASE / "facts.tsv").read_text()))
    assert result.returncode == 0, result.stderr
    assert "worst of clk" in result.stdout
    summary = json.loads((tmp_path / "out.json").read_text())
    assert len(summary["classes"]) == len(path_classes.CLASSES)
    assert summary["winning_mode_register"] == "u_mb_ctrl.pred_sel_mode"


def test_script_fails_on_a_missing_file(tmp_path):
    result = run(tmp_path, every_class((CASE / "facts.tsv").read_text()), missing="sdc")
    assert result.returncode == 2
    assert "no such file" in result.stderr and "func.sdc" in result.stderr
    assert not (tmp_path / "out.json").exists()


def test_script_fails_on_a_malformed_line(tmp_path):
    text = every_class((CASE / "facts.tsv").read_text()).replace("\t589.863464\t", "\t589.8x\t")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "'589.8x' is not a number" in result.stderr
    assert result.stdout == ""
    assert not (tmp_path / "out.json").exists()


def test_script_fails_when_the_timer_stops(tmp_path):
    text = every_class((CASE / "facts.tsv").read_text()).replace("done\n", "")
    result = run(tmp_path, text, status=1)
    assert result.returncode == 1
    assert "the timer stopped (exit 1)" in result.stderr


def test_script_reports_the_timer_error(tmp_path):
    result = run(tmp_path, "error\tsatd: nothing matches its -to list\n", status=1)
    assert result.returncode == 1
    assert "satd: nothing matches its -to list" in result.stderr
