#!/usr/bin/env python3
"""Count the threshold-voltage flavours of the standard cells in a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|SRAM|L|R)$")
VERILOG_INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            raise ValueError(f"{path}: no COMPONENTS section")
        return [m.group(2) for m in DEF_COMPONENT.finditer(text[start:end])]
    found = []
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
        for master, _ in VERILOG_INSTANCE.findall(body):
            if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                found.append(master)
    if not found:
        raise ValueError(f"{path}: no instances found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-share", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        cells = masters(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    counts = Counter()
    for master in cells:
        match = CELL.match(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.netlist}: no ASAP7 standard cells")
        return 1

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    print(f"total {total:8d}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_share:
        print(f"FAIL SLVT share {share:.2f}% is over {args.max_share:g}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% is within {args.max_share:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
