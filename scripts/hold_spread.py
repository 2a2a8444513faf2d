#!/usr/bin/env python3
"""Spread between the hold slack that the flow's repair sees at global route
and the hold slack of the extracted layout, endpoint by endpoint, at FF."""

import argparse
import json
import statistics
import sys


def read_slacks(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"hold_spread: no paths in {path}")
    slacks = {}
    for check in json.loads(text[start:])["checks"]:
        slacks[check["endpoint"]] = check["slack"] * 1e12
    if not slacks:
        sys.exit(f"hold_spread: no endpoints in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="report_checks JSON on the global routes")
    parser.add_argument("extracted", help="report_checks JSON on the extracted layout")
    parser.add_argument("--below", type=float, default=20.0,
                        help="endpoints under this extracted slack, in ps")
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    extracted = read_slacks(args.extracted)
    near = [name for name, slack in extracted.items() if slack < args.below]
    missing = [name for name in near if name not in flow]
    if missing:
        sys.exit(f"hold_spread: {len(missing)} endpoints have no slack on the global routes, "
                 f"first {missing[0]}")
    # positive: the global routes promised more hold slack than the layout has
    spread = sorted(flow[name] - extracted[name] for name in near)
    if not spread:
        sys.exit("hold_spread: no endpoint under the bound")

    def quantile(share):
        return spread[min(len(spread) - 1, int(share * len(spread)))]

    print(f"endpoints under {args.below:g} ps: {len(spread)}")
    print(f"worst extracted hold: {min(extracted.values()):.2f} ps, on the global routes {min(flow.values()):.2f} ps")
    print("spread (global routes - extracted), ps:")
    print(f"  min {spread[0]:.2f}  median {statistics.median(spread):.2f}  "
          f"99% {quantile(0.99):.2f}  99.9% {quantile(0.999):.2f}  max {spread[-1]:.2f}")
    worst = max(near, key=lambda name: flow[name] - extracted[name])
    print(f"  largest at {worst}: {flow[worst]:.2f} -> {extracted[worst]:.2f}")


if __name__ == "__main__":
    main()
