#!/usr/bin/env python3
"""Spread between the hold slack of the flow's own timing and that of a later
timing of the same layout, endpoint by endpoint, at FF, by class of endpoint.

Each side is either report_checks JSON (from hold_spread.tcl) or the sta.tsv
of a sign-off run's timing at FF (timing/func/FF/sta.tsv), which holds the
slack of every endpoint."""

import argparse
import json
import statistics
import sys

# input pins of the SRAM macros that hold checks end at
MEMORY_PINS = {"addr_in", "ce_in", "we_in", "wd_in",
               "raddr_in", "ren_in", "waddr_in", "wen_in", "wdata_in", "wmask_in"}
CLASSES = ("memory", "D", "SI", "other")


def endpoint_class(name):
    pin = name.rsplit("/", 1)[-1].split("[", 1)[0]
    if pin in MEMORY_PINS:
        return "memory"
    return pin if pin in ("D", "SI") else "other"


def read_json(path, text):
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"hold_spread: no paths in {path}")
    slacks = {}
    for check in json.loads(text[start:])["checks"]:
        slacks[check["endpoint"]] = check["slack"] * 1e12
    return slacks


def read_tsv(path, text):
    slacks = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        if len(fields) < 6:
            sys.exit(f"hold_spread: {path}:{number}: cannot read '{line}'")
        try:
            slack = float(fields[4]) * 1e3
        except ValueError:
            sys.exit(f"hold_spread: {path}:{number}: no slack in '{line}'")
        # a pin checked against two clocks counts at its worst
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    return slacks


def read_slacks(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"hold_spread: cannot read {path}: {error.strerror}")
    slacks = read_tsv(path, text) if path.endswith(".tsv") else read_json(path, text)
    if not slacks:
        sys.exit(f"hold_spread: no endpoints in {path}")
    return {name.replace("\\", ""): slack for name, slack in slacks.items()}


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's timing: report_checks JSON or sta.tsv")
    parser.add_argument("later", help="the later timing: report_checks JSON or a sign-off sta.tsv")
    parser.add_argument("--below", type=float, default=20.0,
                        help="endpoints under this slack in the later timing, in ps")
    parser.add_argument("--worst", type=int, default=0,
                        help="also list this many endpoints of each class with the lowest later slack")
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    later = read_slacks(args.later)
    near = [name for name, slack in later.items() if slack < args.below]
    missing = [name for name in near if name not in flow]
    if missing:
        sys.exit(f"hold_spread: {len(missing)} endpoints have no slack in {args.flow}, first {missing[0]}")
    if not near:
        sys.exit("hold_spread: no endpoint under the bound")

    print(f"endpoints under {args.below:g} ps: {len(near)}")
    print(f"worst hold: {min(later.values()):.2f} ps in {args.later}, {min(flow.values()):.2f} ps in {args.flow}")
    print("spread (flow - later), ps, by class:")
    print(f"  {'class':8} {'ends':>5} {'min':>7} {'median':>7} {'95%':>7} {'99%':>7} {'max':>7}  worst later slack")
    for kind in CLASSES:
        names = [name for name in near if endpoint_class(name) == kind]
        if not names:
            continue
        # positive: the flow promised more hold slack than the later timing finds
        spread = sorted(flow[name] - later[name] for name in names)
        print(f"  {kind:8} {len(spread):5d} {spread[0]:7.2f} {statistics.median(spread):7.2f} "
              f"{quantile(spread, 0.95):7.2f} {quantile(spread, 0.99):7.2f} {spread[-1]:7.2f}  "
              f"{min(later[name] for name in names):.2f}")
    for kind in CLASSES:
        names = [name for name in near if endpoint_class(name) == kind]
        if not names:
            continue
        largest = max(names, key=lambda name: flow[name] - later[name])
        print(f"  largest, {kind}: {largest}: {flow[largest]:.2f} -> {later[largest]:.2f}")
    if args.worst:
        for kind in CLASSES:
            names = sorted((name for name in near if endpoint_class(name) == kind), key=later.get)
            for name in names[:args.worst]:
                print(f"  {kind:8} {later[name]:7.2f} {flow[name]:7.2f}  {name}")


if __name__ == "__main__":
    main()
