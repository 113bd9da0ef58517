#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values.setdefault(key, value)
    return values


GROUPS = ("slice", "slice_to_top", "top_to_slice", "slice_to_slice", "top", "input", "output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER names that must be present")
    parser.add_argument("--setup-margin", type=float, default=0.0)
    parser.add_argument("--hold-margin", type=float, default=0.0)
    args = parser.parse_args()

    failed = False
    print(f"{'run':<12} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'unannotated':>12}")
    for run in args.runs:
        summary = args.folder / f"{run}.summary"
        try:
            values = read_summary(summary)
            setup = float(values["setup_wns_ps"])
            tns = float(values["setup_tns_ps"])
            hold = float(values["hold_wns_ps"])
            missing = int(values["unannotated_loaded_drivers"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failed = True
            continue
        print(f"{run:<12} {setup:>10.1f} {tns:>10.1f} {hold:>10.1f} {missing:>12d}")
        if setup < args.setup_margin:
            print(f"FAIL {run}: setup WNS {setup:.1f} ps under {args.setup_margin:.1f}")
            failed = True
        if hold < args.hold_margin:
            print(f"FAIL {run}: hold WNS {hold:.1f} ps under {args.hold_margin:.1f}")
            failed = True
        if missing:
            print(f"FAIL {run}: {missing} loaded drivers without parasitics, first {values['unannotated']}")
            failed = True

    # worst slack of each path group, with its paths in RUN.groups.rpt
    print()
    print(f"{'group':<15} " + " ".join(f"{run + ' ' + check:>15}" for run in args.runs for check in ("setup", "hold")))
    for group in GROUPS:
        cells = []
        for run in args.runs:
            try:
                values = read_summary(args.folder / f"{run}.summary")
            except OSError:
                values = {}
            for check in ("setup", "hold"):
                try:
                    cells.append(f"{float(values[f'{check}_ps.{group}']):>15.1f}")
                except (KeyError, ValueError):
                    print(f"FAIL {run}: no {check} slack of group {group}")
                    failed = True
                    cells.append(f"{'-':>15}")
        print(f"{group:<15} " + " ".join(cells))
    # mean clock arrival at the block's registers, from which the port budgets count
    print()
    print(f"{'clock':<15} " + " ".join(f"{run:>15}" for run in args.runs))
    for clock in ("clk", "ring_clk"):
        cells = []
        for run in args.runs:
            try:
                cells.append(f"{float(read_summary(args.folder / f'{run}.summary')[f'port_reference_ps.{clock}']):>15.1f}")
            except (OSError, KeyError, ValueError):
                print(f"FAIL {run}: no port reference of {clock}")
                failed = True
                cells.append(f"{'-':>15}")
        print(f"{clock:<15} " + " ".join(cells))
    print("flat timing: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
