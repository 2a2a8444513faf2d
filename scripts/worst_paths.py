#!/usr/bin/env python3
"""Worst setup paths at SS and hold paths at FF of the routed block, mode func."""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
SIDES = {"setup": ("SS", "max"), "hold": ("FF", "min")}
MAIN_GROUP = "clk"


def unit(instance):
    """The top-level instance that holds a leaf instance; a port has none."""
    if not instance:
        return "port"
    return instance.split(".")[0] if "." in instance else instance


def path_row(path):
    points = path["source_path"]
    start = points[0]
    end = points[-1]
    cells = []
    for point in points[1:-1]:
        name = point.get("instance", "")
        if name and name not in (start.get("instance"), end.get("instance")) and name not in cells:
            cells.append(name)
    startpoint = path["startpoint"]
    if start.get("instance") and start.get("cell", "").startswith("fake"):
        startpoint += f" ({start['cell']})"
    endpoint = path["endpoint"]
    if end.get("instance") and end.get("cell", "").startswith("fake"):
        endpoint += f" ({end['cell']})"
    return {
        "group": path["path_group"],
        "startpoint": startpoint,
        "endpoint": endpoint,
        "unit": f"{unit(start.get('instance'))} -> {unit(end.get('instance'))}",
        "depth": len(cells),
        "slack": path["slack"] * 1e12,
    }


def read_paths(path):
    """report_checks' JSON, after any messages that the timer wrote ahead of it."""
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        raise ValueError(f"{path}: no paths")
    return [path_row(check) for check in json.loads(text[start:])["checks"]]


def table(rows):
    columns = ["startpoint", "endpoint", "unit", "depth", "slack"]
    cells = [[row[column] if column != "slack" else f"{row['slack']:.1f}" for column in columns]
             for row in rows]
    widths = [max(len(str(value)) for value in [column] + [line[at] for line in cells])
              for at, column in enumerate(columns)]
    titles = ["startpoint", "endpoint", "unit", "depth", "slack (ps)"]
    widths[-1] = max(widths[-1], len(titles[-1]))
    lines = ["  ".join(title.ljust(width) for title, width in zip(titles, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for line in cells:
        lines.append("  ".join(str(value).rjust(width) if at >= 3 else str(value).ljust(width)
                               for at, (value, width) in enumerate(zip(line, widths))))
    return lines


def run_corner(side, args, spef, work):
    corner, delay = SIDES[side]
    libs = args.slow_libs if corner == "SS" else args.fast_libs
    env = dict(os.environ,
               SCAN_ENABLE_FREE="0",
               WORST_LEFS=args.lefs,
               WORST_LIBS=f"{libs} {args.macro_libs}",
               WORST_NETLIST=str(args.netlist),
               WORST_SPEF=str(spef[corner]),
               WORST_SDC=str(args.sdc),
               WORST_SIDE=delay,
               WORST_COUNT=str(args.count),
               WORST_JSON=str(work / f"{side}.json"),
               WORST_READS=str(work / f"{side}_reads.json"),
               WORST_WRITES=str(work / f"{side}_writes.json"),
               WORST_REPORT=str(work / f"{side}.rpt"))
    log = work / f"{side}.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.openroad, "-exit", "-no_splash", str(HERE / "worst_paths.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env,
                                stdin=subprocess.DEVNULL).returncode
    worst = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("worst_paths: worst "):
            worst = float(line.split()[-1])
    return side, status, log, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--flow-spef", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--others", type=int, default=5, help="paths shown for each other group")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # The sign-off run's own extraction is used when it is there for both
    # corners and is newer than the netlist, else the flow's SPEF.
    extracted = {corner: args.signoff / "parasitics" / f"{corner}.spef" for corner in ("SS", "FF")}
    if all(path.is_file() and path.stat().st_mtime >= args.netlist.stat().st_mtime
           for path in extracted.values()):
        spef = extracted
        source = f"sign-off extraction, {extracted['SS']} and {extracted['FF']}"
    else:
        spef = {"SS": args.flow_spef, "FF": args.flow_spef}
        source = f"the flow's SPEF, {args.flow_spef} (no current sign-off extraction in {args.signoff})"

    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda side: run_corner(side, args, spef, args.work), SIDES))

    signoff = {}
    report = args.signoff / "report.json"
    if report.is_file():
        signoff = json.loads(report.read_text()).get("figures", {})

    lines = [f"netlist: {args.netlist}", f"parasitics: {source}", f"constraints: {args.sdc}, mode func", ""]
    failed = False
    for side, status, log, worst in runs:
        corner, _ = SIDES[side]
        if status != 0 or worst is None:
            lines.append(f"FAIL {side} at {corner}: the timer stopped, see {log}")
            failed = True
            continue
        rows = read_paths(args.work / f"{side}.json")
        groups = {}
        for row in rows:
            groups.setdefault(row["group"], []).append(row)
        lines.append(f"{side} at {corner}, ten worst endpoints of {MAIN_GROUP}")
        lines += table(groups.pop(MAIN_GROUP, [])[:args.count])
        lines.append("")
        for group in sorted(groups):
            lines.append(f"{side} at {corner}, worst endpoints of group {group}")
            lines += table(groups[group][:args.others])
            lines.append("")
        for kind in ("reads", "writes"):
            rows = sorted(read_paths(args.work / f"{side}_{kind}.json"), key=lambda row: row["slack"])
            lines.append(f"{side} at {corner}, worst endpoints of memory {kind}")
            lines += table(rows[:args.others])
            lines.append("")
        figure = signoff.get(f"{side}_slack_func_{corner}_ns")
        if figure is None:
            lines.append(f"worst {side} slack at {corner}: {worst:.2f} ps; the sign-off run has no such figure")
        else:
            lines.append(f"worst {side} slack at {corner}: {worst:.2f} ps, sign-off run {figure * 1e3:.2f} ps, "
                         f"difference {worst - figure * 1e3:+.2f} ps")
        lines.append("")

    text = "\n".join(lines)
    (args.work / "worst_paths.rpt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
