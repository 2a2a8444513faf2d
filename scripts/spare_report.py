#!/usr/bin/env python3
"""Spare report of an ECO revision: each spare used, the spares left by type,
and the sign-off's count of rerouted nets and changed cells."""

import argparse
import csv
import json
import sys
from collections import Counter

FIGURES = ["nets_rerouted", "cells_added", "cells_removed", "cells_resized", "cells_moved"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("used", help="spares_used.tsv of the ECO stage")
    parser.add_argument("left", help="spares_left.tsv of the ECO stage")
    parser.add_argument("signoff", help="report.json of the revision's sign-off run")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.used) as stream:
        used = list(csv.DictReader(stream, delimiter="\t"))
    with open(args.left) as stream:
        left = list(csv.DictReader(stream, delimiter="\t"))
    expected = {"spare", "type", "x_um", "y_um", "drives", "for"}
    if not used or set(used[0]) != expected:
        sys.exit(f"spare_report: {args.used} has no spare or not the columns {sorted(expected)}")
    if not left or set(left[0]) != {"type", "left"}:
        sys.exit(f"spare_report: {args.left} has no type or not the columns type and left")
    with open(args.signoff) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"spare_report: {args.signoff} has no figure {', '.join(missing)}; was frozen run?")

    by_type = Counter(row["type"] for row in used)
    lines = [f"ECO spares of {report.get('name', '?')}, sign-off verdict {report.get('verdict', '?')}", ""]
    lines += [f"{name}\t{figures[name]}" for name in FIGURES]
    lines += ["", "type\tused\tleft"]
    types = sorted(set(by_type) | {row["type"] for row in left})
    left_of = {row["type"]: int(row["left"]) for row in left}
    lines += [f"{name}\t{by_type[name]}\t{left_of.get(name, 0)}" for name in types]
    lines += [f"total\t{sum(by_type.values())}\t{sum(left_of.values())}", ""]
    lines.append("spare\ttype\tx_um\ty_um\tdrives\tfor")
    lines += ["\t".join(row[key] for key in ["spare", "type", "x_um", "y_um", "drives", "for"]) for row in used]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
