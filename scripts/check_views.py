#!/usr/bin/env python3
"""Load the hand-off views of one revision in fresh timer sessions."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
VIEW_FILES = ["imr.gds", "imr.lef", "imr.v"] + [f"imr_{c}.lib" for c in CORNERS] + \
    [f"imr_{c}.spef" for c in CORNERS] + [f"imr_{m}.sdc" for m in MODES]

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}

# The kit's own Liberty has timing groups from output ports, which the timer
# reports on every read. Nothing else may warn.
KIT_WARNINGS = {"STA-1212"}

MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]|^(Error|Warning):")


def plain_sdc_faults(path):
    """Lines of an SDC that a timer without Tcl variables or procs can't read."""
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"{path.name}:{number}: not an SDC command: {command}")
        if "{*}" in text:
            faults.append(f"{path.name}:{number}: list expansion")
        depth = 0
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "$" and depth == 0:
                faults.append(f"{path.name}:{number}: Tcl variable")
                break
        if text.endswith("\\"):
            faults.append(f"{path.name}:{number}: continued line")
    return faults


def gds_faults(gds, lef):
    import klayout.db as db

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M)
    if not size:
        return [], [f"{lef.name}: no SIZE"]
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        return [], [f"{gds.name}: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["imr"]:
        return [], [f"{gds.name}: top cells {tops}, not imr alone"]
    box = layout.top_cell().dbbox()
    figures = [f"gds: top cell imr, {box.width():.3f} x {box.height():.3f} um, "
               f"{layout.cells()} cells"]
    faults = []
    if abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
        faults.append(f"{gds.name}: {box.width():.3f} x {box.height():.3f} um, "
                      f"where {lef.name} has {size.group(1)} x {size.group(2)}")
    return figures, faults


def write_top(netlist, out):
    """A top module that instantiates the block with every port brought out."""
    text = netlist.read_text()
    header = re.search(r"^module\s+imr\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ValueError(f"{netlist}: no module imr")
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;",
                             header.group(2), re.M):
        declared[match.group(3)] = f"{match.group(1)} {match.group(2) or ''}{match.group(3)};"
    if set(names) != set(declared):
        raise ValueError(f"{netlist}: ports without a declaration: {sorted(set(names) ^ set(declared))}")
    lines = [f"module imr_top ({', '.join(names)});"]
    lines += [f"  {declared[name]}" for name in names]
    lines.append("  imr u_imr (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    out.write_text("\n".join(lines))
    return len(names)


def run_session(name, environment, work, openroad):
    log = work / f"{name}.log"
    env = dict(os.environ, **environment)
    with open(log, "w") as stream:
        status = subprocess.run([openroad, "-exit", "-no_splash", str(HERE / "check_views.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env,
                                stdin=subprocess.DEVNULL).returncode
    return name, status, log


def read_session(name, status, log):
    """The session's results and its faults."""
    step = "start"
    results = {}
    faults = []
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("check_views: step "):
            step = line.split()[-1]
            finished = step == "done"
            continue
        if line.startswith("check_views: result "):
            words = line.split()[2:]
            if words[0] in ("unannotated", "missing_pin"):
                faults.append(f"{name}: {' '.join(words)}")
            elif len(words) % 2 == 0:
                faults.append(f"{name}: cannot read: {line}")
            else:
                results[words[0]] = dict(zip(words[1::2], words[2::2]))
            continue
        if line.startswith("check_views: error "):
            faults.append(f"{name}: {step}: {line[len('check_views: error '):]}")
            continue
        match = MESSAGE.match(line)
        if match and not (step == "kit" and match.group(2) in KIT_WARNINGS):
            faults.append(f"{name}: {step}: {line.strip()}")
    if status != 0:
        faults.append(f"{name}: the session ended with status {status}")
    elif not finished:
        faults.append(f"{name}: the session stopped at step {step}")
    return results, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--kit-lefs", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    views = args.views
    args.work.mkdir(parents=True, exist_ok=True)
    faults = []
    figures = []

    missing = [name for name in VIEW_FILES if not (views / name).is_file() or (views / name).stat().st_size == 0]
    faults += [f"{views / name}: missing or empty" for name in missing]
    kit = args.kit_lefs.split() + args.slow_libs.split() + args.fast_libs.split() + args.macro_libs.split()
    faults += [f"{path}: missing" for path in kit if not Path(path).is_file()]
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"views-check: fail, {len(faults)} faults")
        return 1

    # plain SDC and GDS, read as text and by KLayout
    for mode in MODES:
        found = plain_sdc_faults(views / f"imr_{mode}.sdc")
        faults += found
        if not found:
            figures.append(f"sdc {mode}: plain SDC, no variable, expansion, condition or sourced file")
    found_figures, found = gds_faults(views / "imr.gds", views / "imr.lef")
    figures += found_figures
    faults += found

    top = args.work / "imr_top.v"
    try:
        ports = write_top(views / "imr.v", top)
    except ValueError as error:
        faults.append(str(error))
        ports = 0

    libs = {"SS": args.slow_libs.split(), "FF": args.fast_libs.split()}
    tech_lef = args.kit_lefs.split()[0]
    sessions = {}
    for corner in CORNERS:
        for mode in MODES:
            sessions[f"block_{mode}_{corner}"] = {
                "CHECK_KIND": "block",
                "CHECK_KIT_LEFS": args.kit_lefs,
                "CHECK_KIT_LIBS": " ".join(libs[corner] + args.macro_libs.split()),
                "CHECK_NETLIST": str(views / "imr.v"),
                "CHECK_TOP": "imr",
                "CHECK_SDC": str(views / f"imr_{mode}.sdc"),
                "CHECK_SPEF": str(views / f"imr_{corner}.spef"),
            }
        if ports:
            sessions[f"abstract_{corner}"] = {
                "CHECK_KIND": "abstract",
                "CHECK_KIT_LEFS": tech_lef,
                "CHECK_KIT_LIBS": "",
                "CHECK_LEF": str(views / "imr.lef"),
                "CHECK_LIBERTY": str(views / f"imr_{corner}.lib"),
                "CHECK_NETLIST": str(top),
                "CHECK_TOP": "imr_top",
            }

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda item: run_session(item[0], item[1], args.work, args.openroad),
                             sessions.items()))

    for name, status, log in runs:
        results, found = read_session(name, status, log)
        faults += found
        instances = results.get("instances", {})
        if instances.get("without_liberty", "0") != "0":
            faults.append(f"{name}: {instances['without_liberty']} instances without a Liberty cell")
        if name.startswith("block"):
            nets = results.get("nets", {})
            slack = results.get("slack", {})
            if nets.get("with_load", "0") != "0":
                faults.append(f"{name}: {nets['with_load']} drivers of a load unannotated")
            if nets.get("partial", "0") != "0":
                faults.append(f"{name}: {nets['partial']} drivers partly annotated")
            if not nets or not slack:
                faults.append(f"{name}: no results, see {log}")
                continue
            figures.append(
                f"{name}: {instances.get('count')} instances linked, "
                f"{results.get('clocks', {}).get('count', '?')} clocks, "
                f"{nets['count']} nets, unannotated drivers {nets['unannotated_drivers']} "
                f"(with a load {nets['with_load']}), worst setup {slack['setup_ps']} ps, "
                f"worst hold {slack['hold_ps']} ps")
        else:
            abstract = results.get("abstract")
            if not abstract:
                faults.append(f"{name}: no results, see {log}")
                continue
            if abstract.get("without_timing_view", "0") != "0":
                faults.append(f"{name}: {abstract['without_timing_view']} LEF pins without a Liberty pin")
            if abstract.get("class") != "BLOCK":
                faults.append(f"{name}: class {abstract.get('class')}, not BLOCK")
            figures.append(
                f"{name}: imr linked in imr_top ({ports} ports), LEF class {abstract['class']}, "
                f"{abstract['size']} um, {abstract['pins']} signal pins, {abstract['arcs']} timing arcs")

    for line in figures:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views-check: fail, {len(faults)} faults" if faults else "views-check: pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
