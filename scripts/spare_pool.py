#!/usr/bin/env python3
"""Hold a spare pool to the remap of the change that it serves.

  spare_pool.py POOL.tsv REMAP.tsv [--factor 3]

Every spare type that the remapped cones use must have at least FACTOR times
their count in the pool (twice for the change and once more in reserve), and
the pool's need column must be at least the remap's count. Types that the
remap does not use are not judged.
"""

import argparse
import sys


def read_pool(path):
    pool = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected kind, cell, need and pool")
            kind, _, need, size = fields
            pool[kind] = (int(need), int(size))
    if not pool:
        raise ValueError(f"{path}: no spare types")
    return pool


def read_counts(path):
    counts = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# count":
                if len(fields) != 3:
                    raise ValueError(f"{path}: unreadable count line: {line.strip()}")
                counts[fields[1]] = int(fields[2])
    if not counts:
        raise ValueError(f"{path}: no count lines")
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pool")
    parser.add_argument("remap")
    parser.add_argument("--factor", type=int, default=3)
    args = parser.parse_args(argv)
    try:
        pool = read_pool(args.pool)
        counts = read_counts(args.remap)
    except (OSError, ValueError) as error:
        print(f"spare_pool: {error}")
        return 1

    short = 0
    for kind, count in counts.items():
        if count == 0:
            continue
        need, size = pool.get(kind, (0, 0))
        if size < args.factor * count or need < count:
            short += 1
            print(f"spare_pool: SHORT {kind}: the remap uses {count}, the pool lists need {need} and holds {size}"
                  f" (at least {args.factor * count})")
        else:
            print(f"spare_pool: {kind}: the remap uses {count}, the pool holds {size}")
    print(f"spare_pool: {short} types short")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
