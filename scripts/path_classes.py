#!/usr/bin/env python3
"""Worst setup path of each path class of the block at SS, mode func."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

CLASSES = (
    ("edge_store_intra_pred", "edge_store -> intra_pred"),
    ("dc_term_fwd_xform", "mb_ctrl.dc_term -> fwd_xform"),
    ("requant_s3_s4", "requant s3_rate_len -> s4_group"),
    ("satd", "-> satd"),
    ("winning_mode", "winning mode ->"),
    ("rec_ready", "rec_ready ->"),
    ("lvl_ready", "lvl_ready ->"),
    ("iedge_line_memories", "iedge_* -> line SRAMs"),
    ("memory_reads", "memory reads"),
    ("memory_writes", "memory writes"),
    ("worst_clk", "worst of clk"),
)
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# fields of each kind of line in the timer's facts file
FACT_FIELDS = {
    "clocks": 1, "period": 1, "parasitics": 1, "count": 2, "candidate": 5, "winner": 1,
    "class": 2, "path": 5, "point": 8, "failing": 2, "error": 1, "done": 0,
}


class ParseError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number") from None


def count(text, where):
    if not text.isdigit():
        raise ParseError(f"{where}: '{text}' is not a count")
    return int(text)


def read_facts(text, source="facts"):
    facts = {"counts": {}, "candidates": [], "classes": {}, "paths": {}, "failing": {}, "errors": [],
             "done": False}
    for number_of_line, line in enumerate(text.splitlines(), 1):
        where = f"{source} line {number_of_line}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FACT_FIELDS:
            raise ParseError(f"{where}: unknown line '{line[:60]}'")
        if len(fields) != FACT_FIELDS[kind] + 1:
            raise ParseError(f"{where}: a {kind} line has {FACT_FIELDS[kind]} fields, this one {len(fields) - 1}")
        values = fields[1:]
        if kind in ("clocks", "parasitics", "winner"):
            facts[kind] = values[0]
        elif kind == "period":
            facts["period"] = number(values[0], where)
        elif kind == "count":
            facts["counts"][values[0]] = count(values[1], where)
        elif kind == "candidate":
            group, bits, fanout, lanes, slack = values
            facts["candidates"].append({
                "register": group, "bits": count(bits, where), "fanout": count(fanout, where),
                "lanes": count(lanes, where), "slack_ps": None if slack == "none" else number(slack, where)})
        elif kind == "class":
            facts["classes"][values[0]] = values[1]
        elif kind == "path":
            name, rank, slack, endpoint, latency = values
            path = {"slack": number(slack, where), "endpoint": endpoint,
                    "latency": None if latency == "-" else number(latency, where), "points": []}
            facts["paths"].setdefault(name, {})[count(rank, where)] = path
        elif kind == "point":
            name, rank, pin, instance, cell, net, arrival, fanout = values
            paths = facts["paths"].get(name, {})
            rank = count(rank, where)
            if rank not in paths:
                raise ParseError(f"{where}: a point of path {rank} of {name}, which has no path line")
            paths[rank]["points"].append({
                "pin": pin, "instance": instance, "cell": cell, "net": net,
                "arrival": number(arrival, where),
                "fanout": None if fanout == "-" else count(fanout, where)})
        elif kind == "failing":
            facts["failing"][values[0]] = count(values[1], where)
        elif kind == "error":
            facts["errors"].append(values[0])
        else:
            facts["done"] = True
    return facts


def port_drive(report, port, arrival, slack):
    """The driving cell's delay at an input port, from the text report of its path."""
    line = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+" + re.escape(port) + r" \(in\)\s*$", re.M)
    for block in report.split("Startpoint: ")[1:]:
        found = line.search(block)
        worst = re.search(r"(-?\d+\.\d+)\s+slack \(", block)
        if not found or not worst:
            continue
        delay, time = float(found.group(1)), float(found.group(2))
        if abs(time - delay - arrival) < 0.002 and abs(float(worst.group(1)) - slack) < 0.002:
            return delay
    raise ParseError(f"no path from port {port} with slack {slack:.3f} ps in the text report")


def vt_of(cell):
    found = re.search(r"_(L|R|SL)$", cell)
    if not found:
        raise ParseError(f"cell {cell} has no threshold suffix _L, _R or _SL")
    return VT_NAMES[found.group(1)]


def summarize(path, drive=None):
    """Slack, depth, delays, threshold mix and largest fan-out of one path."""
    points = path["points"]
    if len(points) < 2:
        raise ParseError(f"the path to {path['endpoint']} has {len(points)} points")
    start = points[0]
    from_port = start["instance"] == ""
    if from_port:
        if drive is None:
            raise ParseError(f"the path from port {start['pin']} has no driving cell delay")
        startpoint = start["pin"]
        launch = start["arrival"] + drive
    else:
        if path["latency"] is None:
            raise ParseError(f"the path from {start['instance']} has no launch clock arrival")
        startpoint = start["instance"]
        launch = start["arrival"] - path["latency"]

    cells = []
    cell_delay = 0.0
    wire_delay = 0.0
    drivers = [start]
    for before, point in zip(points, points[1:]):
        step = point["arrival"] - before["arrival"]
        if point["instance"] and point["instance"] == before["instance"]:
            cells.append(point["cell"])
            cell_delay += step
            drivers.append(point)
        else:
            if before is start and from_port:
                step -= drive
            wire_delay += step

    vt = {name: 0 for name in VT_NAMES.values()}
    for cell in cells:
        vt[vt_of(cell)] += 1

    for driver in drivers:
        if driver["fanout"] is None:
            raise ParseError(f"driver pin {driver['pin']} has no fan-out")
    widest = max(drivers, key=lambda driver: driver["fanout"])

    return {
        "startpoint": startpoint,
        "endpoint": path["endpoint"],
        "slack_ps": round(path["slack"], 3),
        "depth": len(cells),
        "clock_ps": None if from_port else round(path["latency"], 3),
        "launch_ps": round(launch, 3),
        "cell_ps": round(cell_delay, 3),
        "wire_ps": round(wire_delay, 3),
        "arrival_ps": round(points[-1]["arrival"], 3),
        "vt": vt,
        "fanout": {"count": widest["fanout"], "net": widest["net"], "driver": widest["pin"]},
    }


def worst_path(facts, name):
    paths = facts["paths"].get(name)
    if not paths:
        raise ParseError(f"class {name}: no path found")
    return min(paths.values(), key=lambda path: path["slack"])


def class_rows(facts, reports):
    rows = []
    for name, title in CLASSES:
        if name not in facts["classes"]:
            raise ParseError(f"class {name}: the timer did not report it")
        if name not in facts["failing"]:
            raise ParseError(f"class {name}: no count of failing endpoints")
        path = worst_path(facts, name)
        start = path["points"][0] if path["points"] else None
        drive = None
        if start and start["instance"] == "":
            drive = port_drive(reports[name], start["pin"], start["arrival"], path["slack"])
        row = {"class": name, "title": title, **summarize(path, drive), "failing": facts["failing"][name]}
        rows.append(row)
    return rows


def table(rows, with_clock):
    titles = ["class", "startpoint", "endpoint", "slack", "failing", "depth"]
    titles += ["clock"] if with_clock else []
    titles += ["launch", "cell", "wire", "L/R/SLVT", "largest fan-out"]
    lines = []
    for row in rows:
        line = [row["title"], row["startpoint"], row["endpoint"], f"{row['slack_ps']:.1f}", str(row["failing"]),
                str(row["depth"])]
        if with_clock:
            line.append("-" if row["clock_ps"] is None else f"{row['clock_ps']:.1f}")
        vt = row["vt"]
        fanout = row["fanout"]
        line += [f"{row['launch_ps']:.1f}", f"{row['cell_ps']:.1f}", f"{row['wire_ps']:.1f}",
                 f"{vt['LVT']}/{vt['RVT']}/{vt['SLVT']}",
                 f"{fanout['count']} ({fanout['net']} from {fanout['driver']})"]
        lines.append(line)
    numeric = set(range(3, len(titles) - 2))
    widths = [max(len(cells[at]) for cells in [titles] + lines) for at in range(len(titles))]
    text = ["  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    for cells in lines:
        text.append("  ".join(value.rjust(width) if at in numeric else value.ljust(width)
                              for at, (value, width) in enumerate(zip(cells, widths))).rstrip())
    return text


def candidate_lines(facts):
    lines = ["mode registers ranked for the winning mode class (fan-out of the widest bit, predictor lanes reached)"]
    ranked = sorted(facts["candidates"], key=lambda item: (-item["lanes"], -item["fanout"], item["register"]))
    for item in ranked:
        mark = "chosen" if item["register"] == facts.get("winner") else ""
        slack = "no path" if item["slack_ps"] is None else f"worst slack {item['slack_ps']:.1f} ps"
        lines.append(f"  {item['register']:<28} {item['bits']:>3} bits  fan-out {item['fanout']:>2}  "
                     f"lanes {item['lanes']:>2}  {slack}  {mark}".rstrip())
    return lines


def report_lines(facts, rows, args):
    propagated = facts["clocks"] == "propagated"
    lines = [
        f"layout: {args.layout}",
        f"parasitics: {facts['parasitics']}",
        f"constraints: {args.sdc}, mode func, clk period {facts['period']:g} ps, {facts['clocks']} clocks",
        f"corner: SS, {len(args.libs.split())} cell and {len(args.macro_libs.split())} memory libraries",
        "",
    ]
    lines += table(rows, propagated)
    lines += [
        "",
        "Times are in ps. Depth counts the cells between the startpoint and the endpoint, one arc each,",
        "and the threshold mix counts the same cells. Launch is the clock-to-output delay of the launching",
        "register or memory. For a port it is the input delay and the delay of the driving cell of the",
        "constraints, and with propagated clocks the input delay includes the reference register's clock",
        "arrival. Cell is the sum of the arcs counted in depth, and wire the sum of the net delays.",
        "Failing counts the class's endpoints with negative slack.",
    ]
    if propagated:
        lines.append("Clock is the launching register's clock arrival. Clock, launch, cell and wire add up to the "
                     "arrival at the endpoint.")
    lines.append("")
    lines += candidate_lines(facts)
    return lines


def check_inputs(args):
    files = [args.layout, args.sdc] + [Path(name) for name in args.lefs.split() + args.libs.split()
                                       + args.macro_libs.split()]
    files.append(args.spef if args.spef else args.rc)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    others = [name for name in args.libs.split() if "_SS_" not in Path(name).name]
    if others:
        raise ParseError(f"not SS libraries: {', '.join(others)}")


def run_timer(args):
    args.work.mkdir(parents=True, exist_ok=True)
    facts_file = args.work / "facts.tsv"
    facts_file.unlink(missing_ok=True)
    env = dict(os.environ,
               IMR_CLK_PERIOD=f"{args.period:g}",
               SCAN_ENABLE_FREE="0",
               CLASSES_WORK=str(args.work.resolve()),
               CLASSES_LEFS=args.lefs,
               CLASSES_LIBS=f"{args.libs} {args.macro_libs}",
               CLASSES_DEF=str(args.layout),
               CLASSES_SDC=str(args.sdc),
               CLASSES_SPEF=str(args.spef) if args.spef else "",
               CLASSES_RC=str(args.rc),
               CLASSES_PROPAGATED="1" if args.propagated else "0")
    log = args.work / "timer.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.openroad, "-exit", "-no_splash", "-threads", "4", str(HERE / "path_classes.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env, stdin=subprocess.DEVNULL).returncode
    if not facts_file.is_file():
        raise ParseError(f"the timer wrote no {facts_file} (exit {status}), see {log}")
    facts = read_facts(facts_file.read_text(), str(facts_file))
    if facts["errors"]:
        raise ParseError("; ".join(facts["errors"]))
    if status != 0 or not facts["done"]:
        raise ParseError(f"the timer stopped (exit {status}), see {log}")
    for key in ("clocks", "period", "parasitics", "winner"):
        if key not in facts:
            raise ParseError(f"{facts_file}: no {key} line")
    if abs(facts["period"] - args.period) > 1e-6:
        raise ParseError(f"the timer has clk at {facts['period']:g} ps, not {args.period:g} ps")
    reports = {name: Path(report).read_text() for name, report in facts["classes"].items()}
    return facts, reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="placed or routed layout")
    parser.add_argument("--spef", type=Path, help="extracted parasitics; without it they are estimated")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--period", type=float, required=True, help="core clock period in ps")
    parser.add_argument("--propagated", action="store_true", help="the layout has a clock tree")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--libs", required=True, help="SS cell libraries")
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--rc", type=Path, default=FLOW_HOME / "platforms/asap7/setRC.tcl")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    try:
        check_inputs(args)
    except FileNotFoundError as missing:
        print(f"path_classes: no such file: {missing}", file=sys.stderr)
        return 2
    except ParseError as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 2

    try:
        facts, reports = run_timer(args)
        rows = class_rows(facts, reports)
    except (ParseError, OSError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1

    print("\n".join(report_lines(facts, rows, args)))
    if args.json:
        summary = {
            "layout": str(args.layout), "spef": str(args.spef) if args.spef else None, "sdc": str(args.sdc),
            "clocks": facts["clocks"], "period_ps": facts["period"], "parasitics": facts["parasitics"],
            "classes": rows, "winning_mode_register": facts["winner"], "mode_registers": facts["candidates"],
        }
        args.json.write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
