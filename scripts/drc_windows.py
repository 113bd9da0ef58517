#!/usr/bin/env python3
"""List the 10 um windows that sign-off DRC runs drew, from the window layouts they left."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
# V1 to V5 in the platform's layer map
VIAS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0)}


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # cells and long wires are kept whole where they cross the window's edge, vias are clipped
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in VIAS:
            shapes = db.Region(top.begin_shapes_rec(index))
            if not shapes.is_empty():
                box += shapes.bbox().to_dtype(layout.dbu)
    if box.empty() or box.width() > 1.5 * WINDOW_UM or box.height() > 1.5 * WINDOW_UM:
        raise SystemExit(f"{path}: the vias give no single window ({box})")
    # the die is cut into equal windows of at most 10 um a side
    die = top.dbbox()
    columns, rows = grid(die)
    column = int((box.center().x - die.left) // (die.width() / columns))
    row = int((box.center().y - die.bottom) // (die.height() / rows))
    return column, row, die


def grid(die):
    return math.ceil(die.width() / WINDOW_UM - 1e-9), math.ceil(die.height() / WINDOW_UM - 1e-9)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    args = parser.parse_args()

    drawn = set()
    die = None
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{run}: no window layouts")
        windows = set()
        for path in paths:
            column, row, die = window_of(path)
            windows.add((column, row))
        if len(windows) != len(paths):
            sys.exit(f"{run}: {len(paths)} window layouts give only {len(windows)} windows")
        print(f"{run}: {len(windows)} windows, {len(windows - drawn)} not drawn before")
        drawn |= windows
    columns, rows = grid(die)
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in drawn)
    print(f"{len(drawn)} of {columns * rows} windows drawn; not drawn: "
          + (" ".join(f"({c},{r})" for c, r in missing) if missing else "none"))


if __name__ == "__main__":
    main()
