#!/usr/bin/env python3
"""List the 10 um windows that sign-off DRC runs drew, from the window layouts they left."""

import argparse
import glob
import math
import os
import re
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


def block_outlines(def_path, lef_path, block):
    with open(lef_path) as lef:
        size = re.search(r"^\s*MACRO\s+" + re.escape(block) + r"\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
                         lef.read(), re.S | re.M)
    if not size:
        raise SystemExit(f"{lef_path}: no SIZE for {block}")
    width, height = float(size.group(1)), float(size.group(2))
    units = None
    outlines = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(block)
                           + r"\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as design:
        for line in design:
            found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = placement.match(line)
            if found:
                if units is None:
                    raise SystemExit(f"{def_path}: a component comes before UNITS")
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                # a quarter turn swaps the outline's sides
                across, up = (height, width) if found.group(4) in ("E", "W", "FE", "FW") else (width, height)
                outlines.append(db.DBox(x, y, x + across, y + up))
    if not outlines:
        raise SystemExit(f"{def_path}: no placed {block}")
    return outlines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to split the windows not drawn by block")
    parser.add_argument("--lef", help="the hardened block's LEF, for its outline")
    parser.add_argument("--block", help="the hardened block's cell name")
    args = parser.parse_args()
    if any((args.def_path, args.lef, args.block)) and not all((args.def_path, args.lef, args.block)):
        parser.error("--def, --lef and --block go together")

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
    if not args.block:
        return

    # windows wholly inside a hardened block, whose own DRC covers all but the level's wiring above it
    outlines = block_outlines(args.def_path, args.lef, args.block)
    across, up = die.width() / columns, die.height() / rows
    inside = []
    outside = []
    for column, row in missing:
        window = db.DBox(die.left + column * across, die.bottom + row * up,
                         die.left + (column + 1) * across, die.bottom + (row + 1) * up)
        if any(outline.enlarged(1e-6, 1e-6).contains(window.p1) and outline.enlarged(1e-6, 1e-6).contains(window.p2)
               for outline in outlines):
            inside.append((column, row))
        else:
            outside.append((column, row))
    print(f"not drawn inside the {len(outlines)} {args.block} outlines: {len(inside)}")
    print(f"not drawn outside them: {len(outside)}: "
          + (" ".join(f"({c},{r})" for c, r in outside) if outside else "none"))


if __name__ == "__main__":
    main()
