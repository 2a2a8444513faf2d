#!/usr/bin/env python3
"""Hold slack at every SRAM data, address and enable pin, from a sign-off run's timing at FF."""

import argparse
import sys
from pathlib import Path

MEMORY_PINS = {"addr_in", "ce_in", "we_in", "wd_in",
               "raddr_in", "ren_in", "waddr_in", "wen_in", "wdata_in", "wmask_in"}


def memory_slacks(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"memory_hold: cannot read {path}: {error.strerror}")
    slacks = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        if len(fields) < 6:
            sys.exit(f"memory_hold: {path}:{number}: cannot read '{line}'")
        try:
            slack = float(fields[4]) * 1e3
        except ValueError:
            sys.exit(f"memory_hold: {path}:{number}: no slack in '{line}'")
        name = fields[5].replace("\\", "")
        pin = name.rsplit("/", 1)[-1].split("[", 1)[0]
        if "/" in name and pin in MEMORY_PINS:
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off run's folder")
    parser.add_argument("--floor", type=float, default=10.0, help="least hold slack in ps")
    parser.add_argument("--pins", type=int, default=1260,
                        help="SRAM input pins that hold checks reach (the write masks are tied)")
    args = parser.parse_args()

    path = Path(args.signoff) / "timing/func/FF/sta.tsv"
    slacks = memory_slacks(path)
    if len(slacks) != args.pins:
        sys.exit(f"memory_hold: {path} times {len(slacks)} SRAM input pins, not {args.pins}")
    ranked = sorted(slacks.items(), key=lambda item: item[1])
    under = [name for name, slack in ranked if slack < args.floor]
    for name, slack in ranked[:3]:
        print(f"memory_hold: {slack:6.1f} ps  {name}")
    verdict = "pass" if not under else "FAIL"
    print(f"memory_hold: {verdict}, {len(under)} of {len(slacks)} SRAM input pins under {args.floor:g} ps "
          f"of hold at FF, worst {ranked[0][1]:.1f} ps")
    return 0 if not under else 1


if __name__ == "__main__":
    sys.exit(main())
