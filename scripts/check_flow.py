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
        words = line.split()
        if not words:
            continue
        # either "name value" or "corner name value name value ..."
        prefix = ""
        if len(words) % 2 == 1:
            prefix = words[0] + "_"
            words = words[1:]
        for name, value in zip(words[0::2], words[1::2]):
            if not re.fullmatch(r"\w+", name) or not re.fullmatch(r"-?[0-9.]+", value):
                raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
            figures[prefix + name] = float(value)
    return figures


def worst(figures, name):
    values = [value for key, value in figures.items() if key == name or key.endswith("_" + name)]
    return min(values) if values else None


def count_markers(paths):
    markers = 0
    for path in paths:
        text = path.read_text()
        found = len(re.findall(r"^violation type:", text, re.MULTILINE))
        if text.strip() and not found:
            raise ValueError(f"{path}: no violation found in a report that is not empty")
        markers += found
    return markers


def read_unconstrained(path):
    text = path.read_text()
    match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--check-setup", type=Path)
    parser.add_argument("--drc", type=Path, nargs="*", default=[])
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        figures = read_summary(args.summary)
        unconstrained = read_unconstrained(args.check_setup) if args.check_setup else None
        markers = count_markers(args.drc)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.level} {args.stage}: {error}")
        return 1

    items = []
    for name in ("setup_wns_ps", "hold_wns_ps"):
        value = worst(figures, name)
        if value is None:
            print(f"FAIL {args.level} {args.stage}: {name} missing from {args.summary}")
            return 1
        items.append((name.split("_")[0], value >= 0.0, f"{value:.1f} ps"))
    if unconstrained is not None:
        items.append(("unconstrained", unconstrained == 0, f"{unconstrained} endpoints"))
    if args.drc:
        items.append(("drc", markers == 0, f"{markers} router violations"))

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
