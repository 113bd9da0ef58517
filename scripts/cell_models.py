#!/usr/bin/env python3
"""Simulation models of the cells that gate-level netlists use, from their Liberty functions."""

import argparse
import re
import sys

from scan_shift import NetlistError, cell_models

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def used_cells(paths):
    modules, cells = set(), set()
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        cells.update(match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
    return cells - modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere, such as the macros")
    parser.add_argument("--physical", default=r"^(FILLER|TAPCELL|DECAP)",
                        help="cells without logic, such as fill and taps, which get empty models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    needed = used_cells(args.netlists) - set(args.skip)
    physical = {cell for cell in needed if re.search(args.physical, cell)}
    try:
        missing = cell_models(args.liberty, needed - physical, args.out)
    except NetlistError as error:
        sys.exit(f"cell models: {error}")
    with open(args.out, "a") as out:
        for cell in sorted(physical):
            out.write(f"module {cell};\nendmodule\n\n")
    if missing:
        sys.exit(f"cell models: no Liberty cell for {' '.join(missing)}")
    print(f"{len(needed)} cell models in {args.out}")


if __name__ == "__main__":
    main()
