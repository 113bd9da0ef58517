#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

# pin groups of the slice, with the budget names that the slice's SDC gives them in each mode
GROUPS = {
    "frame": ("input", r"frame_valid|frame_data\[\d+\]"),
    "credit": ("output", r"frame_credit"),
    "record": ("output", r"rec_valid|rec_data\[\d+\]"),
    "ready": ("input", r"rec_ready"),
    "ring": (None, r"ring_(in|out)_(valid|data\[\d+\])"),
    "scan": (None, r"scan_(in|out)\[\d+\]"),
    "reset": ("input", r"rst_n|ring_rst_n"),
}
NO_BUDGET = {"clk", "ring_clk", "scan_en"}
RING_CLOCK_PINS = {"scan_in[3]", "scan_out[3]"}


class CheckError(Exception):
    pass


def read_budgets(path):
    text = Path(path).read_text()
    match = re.search(r"array set slice_budget \{(.*?)\}", text, re.S)
    if not match:
        raise CheckError(f"{path}: no slice_budget array")
    budgets = {}
    for number, line in enumerate(match.group(1).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise CheckError(f"{path}: unreadable budget line '{line.strip()}'")
        budgets[fields[0]] = float(fields[1])
    return budgets


def budget_names(group, direction, pin, mode):
    if group == "scan":
        side = "in" if direction == "input" else "out"
        if mode == "shift":
            return f"scan_{side}_max", f"scan_{side}_min"
        # outside the shift mode the scan pins take the frame and record budgets' maxima
        return ("frame_in_max" if side == "in" else "rec_out_max"), f"scan_{side}_min"
    if group == "ring":
        side = "in" if direction == "input" else "out"
        return f"ring_{side}_max", f"ring_{side}_min"
    names = {"frame": "frame_in", "credit": "credit_out", "record": "rec_out", "ready": "rec_ready_in"}
    return f"{names[group]}_max", f"{names[group]}_min"


def group_of(pin):
    if pin in NO_BUDGET:
        return None
    for group, (_, pattern) in GROUPS.items():
        if re.fullmatch(pattern, pin):
            return group
    raise CheckError(f"slice pin {pin} belongs to no budget group")


def number(text):
    return None if text == "NA" else float(text)


def read_context(path):
    periods = {}
    lines = []
    with open(path, newline="") as handle:
        for line in handle:
            if line.startswith("#period "):
                _, clock, value = line.split()
                periods[clock] = float(value)
            else:
                lines.append(line)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        if None in row or None in row.values():
            raise CheckError(f"{path}: unreadable line for {row.get('instance')} {row.get('pin')}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return periods, rows


def unused_pins(paths):
    """Pins of the slice's views without any timing group: nothing inside the slice is timed from or to them."""
    unused = None
    for path in paths:
        text = Path(path).read_text()
        blocks = re.split(r'\n\s*pin\("', text)[1:]
        if not blocks:
            raise CheckError(f"{path}: no pins")
        names = set()
        for block in blocks:
            name = block.split('"', 1)[0]
            if "timing()" not in block.split("\n    }", 1)[0]:
                names.add(name)
        unused = names if unused is None else unused & names
    return unused


def read_means(path):
    means = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            means[(row["instance"], row["clock"])] = float(row["mean_ps"])
    if not means:
        raise CheckError(f"{path}: no slice clock means")
    return means


def late_early(row):
    late = [number(row[f"late_{edge}"]) for edge in ("rise", "fall")]
    early = [number(row[f"early_{edge}"]) for edge in ("rise", "fall")]
    required_late = [number(row[f"required_late_{edge}"]) for edge in ("rise", "fall")]
    required_early = [number(row[f"required_early_{edge}"]) for edge in ("rise", "fall")]

    def pick(values, worst):
        known = [value for value in values if value is not None]
        return worst(known) if known else None

    return pick(late, max), pick(early, min), pick(required_late, min), pick(required_early, max)


def check_run(run, periods, rows, means, budgets, unused, args, results, problems):
    mode = run.split("_")[0]
    by_pin = {(row["instance"], row["pin"]): row for row in rows}
    instances = sorted({row["instance"] for row in rows})
    if len(instances) != args.slices:
        problems.append(f"{run}: {len(instances)} slice copies in the context, {args.slices} expected")
    # slice outputs that drive another slice; the receiving input carries their check
    fed = {row["source"] for row in rows if row["source"] != "-" and tuple(row["source"].split("/", 1)) in by_pin}

    # The slice's SDC counts a maximum delay from its reference register's late clock arrival and a
    # minimum delay from its early one. With the derate on its own tree that is the mean plus or
    # minus the derate's share of the slice's insertion delay.
    spread = {}
    for instance in instances:
        for clock in ("clk", "ring_clk"):
            row = by_pin.get((instance, clock))
            if row is None or (instance, clock) not in means:
                problems.append(f"{run}: no {clock} arrival for {instance}")
                continue
            late, early = number(row["late_rise"]), number(row["early_rise"])
            if late is None or early is None:
                problems.append(f"{run}: {instance}/{clock} has no rising clock arrival")
                continue
            spread[(instance, clock)] = args.clock_derate * (means[(instance, clock)] - (late + early) / 2)

    for row in rows:
        instance, pin, direction = row["instance"], row["pin"], row["direction"]
        group = group_of(pin)
        if group is None or pin in unused:
            continue
        late, early, required_late, required_early = late_early(row)
        where = f"{instance}/{pin}"
        context = (instance, run, pin)

        if group == "reset":
            if late is None:
                problems.append(f"{run}: {where} has no arrival from the top's reset pin")
                continue
            share = args.reset_bound - budgets["reset_max_delay"]
            results.append((group, "late", share - late, context, "reset_max_delay"))
            continue

        clock = "ring_clk" if group == "ring" or pin in RING_CLOCK_PINS else "clk"
        if (instance, clock) not in spread:
            continue
        mean, delta = means[(instance, clock)], spread[(instance, clock)]
        period = periods.get(clock)
        if period is None:
            problems.append(f"{run}: no period of {clock} in the context")
            continue
        name_max, name_min = budget_names(group, direction, pin, mode)
        budget_max, budget_min = budgets[name_max], budgets[name_min]

        if group == "scan" and mode != "shift":
            # the top's scan ports are false paths outside the shift mode
            if (late if direction == "input" else required_late) is None:
                continue

        if direction == "input":
            source = by_pin.get(tuple(row["source"].split("/", 1)))
            # In the functional mode another slice's output budget plus the wire is the arrival. The two ring
            # budgets cover one ring_clk period together and do not add up at the shift period, so there the
            # neighbour's own output timing from its view stands in.
            if source is not None and group == "ring" and mode != "shift":
                source_late, source_early, _, _ = late_early(source)
                source_instance = source["instance"]
                if None in (late, early, source_late, source_early) or (source_instance, clock) not in spread:
                    problems.append(f"{run}: {where} from {row['source']} lacks a figure")
                    continue
                source_mean, source_delta = means[(source_instance, clock)], spread[(source_instance, clock)]
                arrival_late = (source_mean - source_delta + period - budgets["ring_out_max"] - args.setup_uncertainty
                                + late - source_late)
                arrival_early = (source_mean + source_delta - budgets["ring_out_min"] + args.hold_uncertainty
                                 + early - source_early)
                results.append((group, "late", mean + delta + budget_max - arrival_late, context, name_max))
                results.append((group, "early", arrival_early - (mean - delta + budget_min), context, name_min))
                continue
            if late is None or early is None:
                problems.append(f"{run}: {where} has no arrival")
                continue
            results.append((group, "late", mean + delta + budget_max - late, context, name_max))
            results.append((group, "early", early - (mean - delta + budget_min), context, name_min))
        else:
            if where in fed and mode != "shift":
                continue
            if required_late is None or required_early is None:
                problems.append(f"{run}: {where} has no required time")
                continue
            promise_late = period + mean - delta - budget_max - args.setup_uncertainty
            promise_early = mean + delta - budget_min + args.hold_uncertainty
            results.append((group, "late", required_late - promise_late, context, name_max))
            results.append((group, "early", promise_early - required_early, context, name_min))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--context", type=Path, required=True, help="folder of MODE_CORNER.tsv tables")
    parser.add_argument("--flat", type=Path, required=True, help="folder of MODE_CORNER.slice_clocks.tsv tables")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--reset-bound", type=float, required=True, help="the top's bound on each reset, ps")
    parser.add_argument("--setup-uncertainty", type=float, default=30.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    parser.add_argument("--clock-derate", type=float, default=0.05, help="late and early derate of the clock tree")
    parser.add_argument("--views", nargs="+", required=True, help="the slice's timing views")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--by-budget", type=Path, help="worst margin of each budget, for the budget generator")
    args = parser.parse_args()

    results = []
    problems = []
    try:
        budgets = read_budgets(args.budgets)
        unused = unused_pins(args.views)
        for run in args.runs:
            periods, rows = read_context(args.context / f"{run}.tsv")
            means = read_means(args.flat / f"{run}.slice_clocks.tsv")
            check_run(run, periods, rows, means, budgets, unused, args, results, problems)
    except (OSError, KeyError, ValueError, CheckError) as error:
        problems.append(f"check could not run: {error}")

    lines = [f"slice port budgets from {args.budgets} against the routed top",
             f"{len(unused) if 'unused' in locals() else 0} pins without a timing arc in the slice's views are not compared",
             f"{'group':<8} {'side':<6} {'margin_ps':>10} {'instance':<10} {'corner':<7} {'mode':<6} pin"]
    failed = bool(problems)
    for group in GROUPS:
        for side in ("late", "early"):
            found = [result for result in results if result[0] == group and result[1] == side]
            if not found:
                if group == "reset" and side == "early":
                    continue
                problems.append(f"{group} {side}: no context was measured")
                failed = True
                continue
            margin, (instance, run, pin) = min((result[2], result[3]) for result in found)
            mode, corner = run.split("_")
            lines.append(f"{group:<8} {side:<6} {margin:>10.1f} {instance:<10} {corner:<7} {mode:<6} {pin}")
            if margin < 0 or math.isnan(margin):
                problems.append(f"{group} {side}: {instance}/{pin} at {corner} in {mode} is {-margin:.1f} ps outside its budget")
                failed = True
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"{len(results)} contexts; slice budgets: " + ("FAIL" if failed else "PASS"))
    args.out.write_text("\n".join(lines) + "\n")
    if args.by_budget:
        worst = {}
        for group, side, margin, context, name in results:
            if name not in worst or margin < worst[name][0]:
                worst[name] = (margin, context)
        rows = ["budget\tmargin_ps\tinstance\trun\tpin"]
        rows += [f"{name}\t{margin:.1f}\t{instance}\t{run}\t{pin}"
                 for name, (margin, (instance, run, pin)) in sorted(worst.items())]
        args.by_budget.write_text("\n".join(rows) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
