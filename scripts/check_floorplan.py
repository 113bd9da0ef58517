#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

# outline rule of the slice: w >= 1.59 h + 13.6 keeps the top's keep-out clear of row 3
OUTLINE_SLOPE = 1.59
OUTLINE_OFFSET = 13.6
# keep-out of the process monitor, its halo, and its centre as shares of the top's outline
KEEPOUT_SIZE = 30.0
KEEPOUT_HALO = 5.0
KEEPOUT_CENTRE = (0.40, 0.55)
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
# plain channels between slices; the gap that holds the keep-out's centre is the hub band
CHANNEL_LIMIT = 12.0

LEVELS = {
    "slice": {
        "utilization": (55.0, 72.0),
        "top_layer": "M6",
        "orients": {"N", "FN"},
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "ring_clk"},
        "sides": [("north", r".*")],
    },
    "top": {
        "utilization": (0.0, 100.0),
        "top_layer": "M7",
        "orients": {"N", "FS"},
        "chains": dict([(n, "clk") for n in range(32, 37)] + [(37, "ring_clk")]),
        "sides": [
            ("west", r"cap[01]_.*|clk|rst_n"),
            ("east", r"rec_.*"),
            ("south", r"ring_.*|scan_.*"),
        ],
    },
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[\d+\\?\])?\$")


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    design["die"] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) / units for v in row[1:3]) + (int(row[3]), int(row[4]), int(row[5]) / units)
                      for row in rows]
    design["site"] = rows[0][0] if rows else None
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        position = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)) if placed else None
        design["components"][words[1]] = (words[2], position)
    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        if re.search(r"\+ USE (POWER|GROUND)", item):
            design.setdefault("supply_pins", []).append(name)
        elif layer and placed:
            design["pins"][name] = (layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units)
        else:
            design["pins"][name] = None
    design["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        kind = "PLACEMENT" if "PLACEMENT" in item else re.search(r"LAYER (\w+)", item).group(1)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["blockages"].append((kind, tuple(int(v) / units for v in box)))
    design["nets"] = {}
    design["wire_layers"] = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return design


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height), "SITE"))
    return sizes


def read_settings(path):
    text = open(path).read()
    found = re.search(r"^set routing_layers (M\d+)-(M\d+)", text, re.M)
    if not found:
        raise ValueError(f"{path}: no routing_layers setting")
    return found.group(1), found.group(2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.005):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def footprint(position, size):
    x, y, orient = position
    width, height = size[0], size[1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings file of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    parser.add_argument("--slice-lef", help="the slice abstract, for the outline rule at the top")
    args = parser.parse_args()
    level = LEVELS[args.level]
    checker = Checker()

    try:
        design = read_def(args.def_file)
        sizes = read_sizes(args.lef + ([args.slice_lef] if args.slice_lef else []))
        lowest, highest = read_settings(args.settings)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # every component placed and known
    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    checker.check(not unknown, f"every master has a LEF size {unknown[:5] if unknown else ''}")
    unplaced = [name for name, (_, position) in design["components"].items() if position is None]
    checker.check(not unplaced, f"every component is placed ({len(unplaced)} unplaced)")
    if unknown or unplaced:
        return 1

    # utilization: cells, taps and macros over the core, the box of the rows
    if not design["rows"]:
        checker.check(False, "rows found")
        return 1
    site_height = sizes[design["site"]][1] if design["site"] in sizes else 0.27
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[4] for r in design["rows"]), max(r[1] for r in design["rows"]) + site_height)
    rows_area = (core[2] - core[0]) * (core[3] - core[1])
    content = sum(sizes[m][0] * sizes[m][1] for m, _ in design["components"].values()
                  if not sizes[m][2].startswith("CORE SPACER"))
    utilization = 100.0 * content / rows_area
    least, most = level["utilization"]
    checker.check(least <= utilization <= most,
                  f"utilization {utilization:.1f}% of the core within {least:g} to {most:g}%")

    # outline rule
    if args.level == "slice":
        outline = (width, height)
    else:
        blocks = [m for m, _ in design["components"].values() if sizes[m][2] == "BLOCK" and m.startswith("tbm_slice")]
        outline = sizes[blocks[0]][:2] if blocks else None
    if outline:
        bound = OUTLINE_SLOPE * outline[1] + OUTLINE_OFFSET
        checker.check(outline[0] >= bound,
                      f"slice outline {outline[0]:.2f} x {outline[1]:.2f} um holds w >= 1.59 h + 13.6 ({bound:.2f})")
    else:
        checker.check(False, "slice outline found")

    # routing layers
    top_number = int(highest[1:])
    checker.check(top_number <= int(level["top_layer"][1:]),
                  f"signal routing {lowest}-{highest} stays at or below {level['top_layer']}")
    high_pins = [p for p, pin in design["pins"].items() if pin and int(pin[0][1:]) > int(level["top_layer"][1:])]
    checker.check(not high_pins, f"no pin above {level['top_layer']} {high_pins[:3] if high_pins else ''}")
    high_wires = sorted(l for l in design["wire_layers"] if int(l[1:]) > int(level["top_layer"][1:]))
    checker.check(not high_wires, f"no signal wire above {level['top_layer']} {high_wires}")

    # pin sides
    def side(pin):
        _, x, y = pin
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    missing = [p for p, pin in design["pins"].items() if pin is None]
    checker.check(not missing, f"every port has a placed pin {missing[:5] if missing else ''}")
    for edge, pattern in level["sides"]:
        names = [p for p in design["pins"] if re.fullmatch(pattern, p) and design["pins"][p]]
        wrong = [p for p in names if side(design["pins"][p]) != edge]
        checker.check(names and not wrong, f"{len(names)} pins matching {pattern} on the {edge} edge {wrong[:5] if wrong else ''}")
    if args.level == "slice":
        middle = (x0 + x1) / 2
        frame = [p for p in design["pins"] if p.startswith("frame_")]
        record = [p for p in design["pins"] if p.startswith("rec_")]
        checker.check(all(design["pins"][p][1] < middle for p in frame), f"{len(frame)} frame pins on the west half")
        checker.check(all(design["pins"][p][1] > middle for p in record), f"{len(record)} record pins on the east half")

    # macro orientation
    macros = [(n, m, pos) for n, (m, pos) in design["components"].items() if sizes[m][2].startswith("BLOCK")]
    wrong = [(n, pos[2]) for n, m, pos in macros if pos[2] not in level["orients"]]
    checker.check(macros and not wrong,
                  f"{len(macros)} macros in {sorted(level['orients'])} {wrong[:3] if wrong else ''}")

    # keep-out at the top
    if args.level == "top":
        cx, cy = x0 + KEEPOUT_CENTRE[0] * width, y0 + KEEPOUT_CENTRE[1] * height
        reach = KEEPOUT_SIZE / 2 + KEEPOUT_HALO
        keepout = (cx - reach, cy - reach, cx + reach, cy + reach)
        inside = [n for n, (m, pos) in design["components"].items() if overlaps(footprint(pos, sizes[m]), keepout)]
        checker.check(not inside, f"no cell in the keep-out {tuple(round(v, 2) for v in keepout)} {inside[:3] if inside else ''}")
        placement = any(kind == "PLACEMENT" and covers(box, keepout) for kind, box in design["blockages"])
        checker.check(placement, "placement blockage over the keep-out")
        for layer in KEEPOUT_LAYERS:
            blocked = any(kind == layer and covers(box, keepout) for kind, box in design["blockages"])
            checker.check(blocked, f"{layer} routing blockage over the keep-out")

    # channels between slices: the gap to the nearest slice above, and to the nearest one east
    # that shares some height, both measured edge to edge
    if args.level == "top":
        boxes = sorted(footprint(pos, sizes[m]) for n, (m, pos) in design["components"].items()
                       if sizes[m][2].startswith("BLOCK") and m.startswith("tbm_slice"))
        band_y = y0 + KEEPOUT_CENTRE[1] * height
        gaps = []
        for box in boxes:
            above = [b[1] - box[3] for b in boxes if b[1] >= box[3] - 0.005 and b[0] < box[2] and box[0] < b[2]]
            if above and not box[3] <= band_y <= box[3] + min(above):
                gaps.append(("row", box, min(above)))
            east = [b[0] - box[2] for b in boxes if b[0] >= box[2] - 0.005 and b[1] < box[3] and box[1] < b[3]]
            if east:
                gaps.append(("column", box, min(east)))
        checker.check(len(boxes) == 8 and gaps, f"{len(boxes)} slices and {len(gaps)} channels between them found")
        for kind, box, gap in gaps:
            checker.check(gap <= CHANNEL_LIMIT + 0.0005,
                          f"{kind} channel {gap:.3f} um at ({box[0]:.2f}, {box[1]:.2f}) within {CHANNEL_LIMIT:g} um")

    # scan chains
    masters = {n: m for n, (m, _) in design["components"].items()}
    pin_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = inst

    ports_on = {net: pin for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}
    roots = {}

    def clock_of(inst):
        net = pin_nets.get((inst, "CLK"))
        path = []
        while net is not None and net not in roots and len(path) < 64:
            path.append(net)
            if net in ports_on:
                roots[net] = ports_on[net]
                break
            driver = drivers.get(net)
            net = pin_nets.get((driver, "CLK")) or pin_nets.get((driver, "A")) if driver else None
        root = roots.get(net) if net is not None else None
        for visited in path:
            roots[visited] = root
        return root

    # a scan net may pass buffers or inverters that repair added
    def reached(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    stack.append(pin_nets.get((inst, "Y")))
        return found

    on_chain = set()
    for chain, clock in level["chains"].items():
        net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None and len(order) <= len(masters):
            found = reached(net)
            flops = [inst for inst, pin in found if pin == "SI"]
            ends = ("PIN", f"scan_out[{chain}]") in found
            if len(flops) != 1:
                break
            order.append(flops[0])
            net = pin_nets.get((flops[0], "QN"))
        clocks = {clock_of(inst) for inst in order}
        checker.check(order and ends, f"chain {chain} runs from scan_in to scan_out through {len(order)} flip-flops")
        checker.check(clocks == {clock}, f"chain {chain} stays on {clock} {sorted(map(str, clocks - {clock}))[:3]}")
        checker.check(not (order and SYNCHRONIZER_FIRST_STAGE.search(order[-1])),
                      f"chain {chain} does not end on a synchronizer's first stage")
        on_chain.update(order)
    scan_flops = [n for n, m in masters.items() if m.startswith("SDFH")]
    off_chain = [n for n in scan_flops if n not in on_chain]
    plain = [n for n, m in masters.items() if m.startswith("DFFHQ") and not SYNCHRONIZER_FIRST_STAGE.search(n)]
    checker.check(not off_chain, f"every one of {len(scan_flops)} scan flip-flops is on a chain ({len(off_chain)} off)")
    checker.check(not plain, f"no plain flip-flop but synchronizer first stages ({len(plain)} found)")

    print(f"{'FAIL' if checker.failures else 'PASS'} {args.def_file}: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
