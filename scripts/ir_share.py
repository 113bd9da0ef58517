#!/usr/bin/env python3
"""Static IR drop of both levels added per rail, against the module's limit."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def level_drops(path):
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"the ir check of {path} did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        rail = name.split("/")[-1]
        if rail not in RAILS:
            continue
        found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not found:
            raise ValueError(f"no percentage in the ir item {name}: {item.get('text')}")
        drops[rail] = float(found.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply a rail")
    args = parser.parse_args()

    try:
        inner = level_drops(args.slice)
        outer = level_drops(args.top)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"ERROR {error}")
        print("IR share: FAIL")
        return 1

    failed = False
    print(f"{'rail':6} {'slice %':>8} {'top %':>8} {'sum %':>8}  limit {args.limit:g}%")
    for rail in RAILS:
        if rail not in inner or rail not in outer:
            print(f"{rail:6} no figure from {'the slice' if rail not in inner else 'the top'}")
            failed = True
            continue
        total = inner[rail] + outer[rail]
        print(f"{rail:6} {inner[rail]:8.3f} {outer[rail]:8.3f} {total:8.3f}")
        failed |= total > args.limit
    print(f"IR share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
