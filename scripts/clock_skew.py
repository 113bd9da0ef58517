#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER names that must be present")
    parser.add_argument("--limit", type=float, default=120.0, help="ps")
    parser.add_argument("--slice-instances", default="u_slice_", help="prefix of the slice copies' pins")
    args = parser.parse_args()

    failed = False
    print(f"{'run':<12} {'registers':>9} {'top mean':>9} {'slice mean':>10} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for run in args.runs:
        path = args.folder / f"{run}.latency.tsv"
        # each register at the middle of its early and late arrival, as port budgets count it
        arrivals = {}
        try:
            for number, line in enumerate(path.read_text().splitlines(), 1):
                fields = line.split("\t")
                if len(fields) != 3:
                    raise ValueError(f"{path}:{number}: unreadable line")
                arrivals[fields[0]] = (float(fields[1]) + float(fields[2])) / 2
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failed = True
            continue
        top = [t for pin, t in arrivals.items() if not pin.startswith(args.slice_instances)]
        inner = [t for pin, t in arrivals.items() if pin.startswith(args.slice_instances)]
        if not top or not inner:
            print(f"FAIL {run}: {len(top)} top and {len(inner)} slice registers; both levels are needed")
            failed = True
            continue
        earliest = min(arrivals, key=arrivals.get)
        latest = max(arrivals, key=arrivals.get)
        skew = arrivals[latest] - arrivals[earliest]
        print(f"{run:<12} {len(arrivals):>9d} {sum(top) / len(top):>9.1f} {sum(inner) / len(inner):>10.1f} "
              f"{arrivals[earliest]:>9.1f} {arrivals[latest]:>9.1f} {skew:>7.1f}")
        if skew > args.limit:
            print(f"FAIL {run}: skew {skew:.1f} ps over {args.limit:.1f}, from {earliest} to {latest}")
            failed = True
    print("clock skew: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
