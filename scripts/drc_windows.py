#!/usr/bin/env python3
"""Count the die windows that runs of the rule deck covered, alone and together.

  drc_windows.py DIE_WIDTH_UM COLUMNS RUN_FOLDER...

The deck runs on square windows of a grid over the die, and each run folder
holds the clipped layout of every window it drew. The clip keeps whole
shapes, so a window is placed on the grid by the centre of the box where its
M8 straps, which run east to west, cross its M9 straps, which run south to
north. Both cover the whole core.
"""

import glob
import os
import sys

import klayout.db as db

M8 = 80
M9 = 90


def window_cells(folder, step):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise ValueError(f"no window layouts in {folder}")
    cells = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        rows = top.dbbox_per_layer(layout.layer(M8, 0))
        columns = top.dbbox_per_layer(layout.layer(M9, 0))
        shared = rows & columns
        if rows.empty() or columns.empty() or shared.empty():
            raise ValueError(f"{path}: no crossing of M8 and M9 straps")
        centre = shared.center()
        cells.add((int(centre.x // step), int(centre.y // step)))
    return len(paths), cells


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drc_windows.py DIE_WIDTH_UM COLUMNS RUN_FOLDER...")
    step = float(sys.argv[1]) / int(sys.argv[2])
    covered = set()
    try:
        for folder in sys.argv[3:]:
            count, cells = window_cells(folder, step)
            new = cells - covered
            covered |= cells
            print(f"{folder}: {count} windows, {len(new)} not covered before, {len(covered)} in all")
    except (OSError, ValueError) as error:
        sys.exit(f"drc_windows: {error}")


if __name__ == "__main__":
    main()
