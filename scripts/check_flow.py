#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)\s+(-?[0-9.]+)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def read_unconstrained(path):
    text = path.read_text()
    match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--check-setup", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        figures = read_summary(args.summary)
        unconstrained = read_unconstrained(args.check_setup)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.level} {args.stage}: {error}")
        return 1

    items = []
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if name not in figures:
            print(f"FAIL {args.level} {args.stage}: {name} missing from {args.summary}")
            return 1
        items.append((name.split("_")[0], figures[name] >= 0.0, f"{figures[name]:.1f} ps"))
    items.append(("unconstrained", unconstrained == 0, f"{unconstrained} endpoints"))

    failed = 0
    for item, good, figure in items:
        key = f"{args.level}_{args.stage}_{item}"
        if good:
            print(f"pass    {key} {figure}")
        elif key in pending:
            print(f"pending {key} {figure} ({pending[key]})")
        else:
            print(f"FAIL    {key} {figure}")
            failed += 1
    for key in pending:
        if key.startswith(f"{args.level}_{args.stage}_"):
            item = key[len(f"{args.level}_{args.stage}_"):]
            if any(item == name and good for name, good, _ in items):
                print(f"FAIL    {key} is listed in {args.pending} but nothing fails")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
