#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NETS = ('VDD', 'VSS')
GROUND = 'VSS'


class CheckError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


# activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}')


def tcl_unquote(text, where):
    # the names carry Tcl's escapes for brackets, dollars and backslashes, and an escape that
    # stands for a control character is refused rather than guessed
    if re.search(r'\\[0-9a-zA-Z]', text):
        raise CheckError(f"{where}: escape in name not understood: {text}")
    return re.sub(r'\\(.)', r'\1', text)


def design_name(key):
    # the activity names the pin of an instance as INSTANCE.PIN and a port by its name
    instance, dot, pin = key.rpartition('.')
    return ('pin', f"{instance}/{pin}") if dot else ('port', key)


def read_activity(path):
    entries = {}
    lines = need(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith('foreach '):
            break
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {line[:120]}")
        key = tcl_unquote(match['name'], f"{path}:{number}")
        try:
            rate, duty = float(match['rate']), float(match['duty'])
        except ValueError:
            raise CheckError(f"{path}:{number}: values not understood: {line[:120]}")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise CheckError(f"{path}:{number}: values out of range: {line[:120]}")
        if key in entries:
            raise CheckError(f"{path}:{number}: {key} given twice")
        entries[key] = (rate, duty)
    else:
        number = len(lines) + 1

    # the file ends with the sign-off's own loop, which applies the values under its own
    # names. It is skipped, not run, and must come last.
    closing = lines[number - 1:]
    depth = sum(line.count('{') - line.count('}') for line in closing)
    if depth or any(ACTIVITY_LINE.fullmatch(line) for line in closing):
        raise CheckError(f"{path}:{number}: closing loop not understood")
    if not entries:
        raise CheckError(f"{path}: no activity")
    return entries, len(closing)


def activity(args):
    entries, closing = read_activity(args.activity)
    with open(args.out, 'w') as out:
        for key, (rate, duty) in entries.items():
            kind, name = design_name(key)
            out.write(f"{kind}\t{name}\t{rate:.6g}\t{duty:.6g}\n")
    ports = sum(1 for key in entries if design_name(key)[0] == 'port')
    print(f"activity: {len(entries)} names ({ports} ports), closing loop of {closing} lines skipped")


# macro power

def macro_power(args):
    limits = tomllib.loads(need(args.limits).read_text())
    figures = limits.get('power', {}).get('macro_mw', {})
    if not figures:
        raise CheckError(f"{args.limits} gives no macro power")
    with open(args.out, 'w') as out:
        for master, milliwatts in sorted(figures.items()):
            out.write(f"{master}\t{float(milliwatts)}\n")


# landing points

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(text).split()
            text = []
    if text:
        yield ' '.join(text).split()


def def_sections(path, wanted):
    sections = defaultdict(list)
    units = None
    current = None
    with open(need(path)) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == 'END' and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    sections[current].append(line)
            elif words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] in wanted:
                current = words[0]
    if units is None:
        raise CheckError(f"{path}: no UNITS")
    return units, sections


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def def_via_shapes(words):
    name = words[1]
    options = {}
    shapes = {}
    i = 2
    while i < len(words):
        if words[i] != '+':
            i += 1
            continue
        key = words[i + 1]
        if key == 'RECT':
            layer = words[i + 2]
            x1, y1, x2, y2 = (int(words[i + n]) for n in (4, 5, 8, 9))
            old = shapes.get(layer)
            new = box(x1, y1, x2, y2)
            shapes[layer] = new if old is None else (min(old[0], new[0]), min(old[1], new[1]),
                                                     max(old[2], new[2]), max(old[3], new[3]))
            i += 11
        elif key == 'POLYGON':
            raise CheckError(f"via {name}: polygons are not handled")
        else:
            j = i + 2
            values = []
            while j < len(words) and words[j] not in ('+', ';'):
                values.append(words[j])
                j += 1
            options[key] = values
            i = j
    if 'VIARULE' not in options:
        return shapes

    bottom, _, top = options['LAYERS']
    cut_x, cut_y = (int(v) for v in options['CUTSIZE'])
    space_x, space_y = (int(v) for v in options['CUTSPACING'])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in options['ENCLOSURE'])
    rows, columns = (int(v) for v in options.get('ROWCOL', [1, 1]))
    origin_x, origin_y = (int(v) for v in options.get('ORIGIN', [0, 0]))
    offsets = [int(v) for v in options.get('OFFSET', [0, 0, 0, 0])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
            (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
        shapes[layer] = (round(centre_x - half_x - enclosure_x), round(centre_y - half_y - enclosure_y),
                         round(centre_x + half_x + enclosure_x), round(centre_y + half_y + enclosure_y))
    return shapes


def lef_via_shapes(path, units):
    vias = {}
    name = layer = None
    with open(need(path)) as lef:
        for line in lef:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'VIA' and len(words) > 1:
                name, layer = words[1], None
                vias[name] = {}
            elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == 'LAYER':
                layer = words[1]
            elif name and layer and words[0] == 'RECT':
                x1, y1, x2, y2 = (round(float(v) * units) for v in words[1:5])
                vias[name][layer] = box(x1, y1, x2, y2)
    return vias


def lef_size(path, cell):
    text = need(path).read_text()
    match = re.search(rf'MACRO\s+{re.escape(cell)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)', text, re.S)
    if not match:
        raise CheckError(f"{path}: no SIZE for {cell}")
    return float(match[1]), float(match[2])


def via_places(words, names):
    places = []
    x = y = None
    i = words.index('+') if '+' in words else len(words)
    while i < len(words):
        word = words[i]
        if word == '(':
            end = words.index(')', i)
            point = words[i + 1:end]
            x = x if point[0] == '*' else int(point[0])
            y = y if point[1] == '*' else int(point[1])
            i = end + 1
            continue
        if word in names:
            if i + 1 < len(words) and words[i + 1] == 'DO':
                count_x, count_y = int(words[i + 2]), int(words[i + 4])
                step_x, step_y = int(words[i + 6]), int(words[i + 7])
                places += [(word, x + step_x * a, y + step_y * b) for a in range(count_x) for b in range(count_y)]
                i += 8
                continue
            places.append((word, x, y))
        elif word == 'VIA' and i > 0 and words[i - 1] == '+':
            raise CheckError("special wiring with + VIA is not handled")
        i += 1
    return places


def to_slice(point_x, point_y, origin, orient, width, height):
    dx, dy = point_x - origin[0], point_y - origin[1]
    if orient == 'N':
        return dx, dy
    if orient == 'FS':
        return dx, height - dy
    if orient == 'FN':
        return width - dx, dy
    return width - dx, height - dy


def landings(args):
    units, sections = def_sections(args.top_def, {'VIAS', 'COMPONENTS', 'SPECIALNETS'})
    width_um, height_um = lef_size(args.slice_lef, args.cell)
    width, height = round(width_um * units), round(height_um * units)

    # vias joining the two layers, with their shape on the lower one
    shapes = lef_via_shapes(args.tech_lef, units)
    for words in statements(sections['VIAS']):
        if words[0] == '-':
            shapes[words[1]] = def_via_shapes(words)
    landing_vias = {name: layers[args.lower] for name, layers in shapes.items()
                    if args.lower in layers and args.upper in layers}
    if not landing_vias:
        raise CheckError(f"{args.top_def}: no via joins {args.lower} and {args.upper}")

    slices = {}
    for words in statements(sections['COMPONENTS']):
        if len(words) > 2 and words[0] == '-' and words[2] == args.cell:
            where = words.index('(')
            orient = words[where + 4]
            if orient not in ('N', 'S', 'FN', 'FS'):
                raise CheckError(f"{words[1]}: orientation {orient} is not handled")
            slices[words[1]] = ((int(words[where + 1]), int(words[where + 2])), orient)
    if not slices:
        raise CheckError(f"{args.top_def}: no instance of {args.cell}")

    found = {instance: {net: set() for net in NETS} for instance in slices}
    for words in statements(sections['SPECIALNETS']):
        if words[0] != '-' or words[1] not in NETS:
            continue
        net = words[1]
        for via, x, y in via_places(words, landing_vias):
            for instance, (origin, orient) in slices.items():
                if not (origin[0] < x < origin[0] + width and origin[1] < y < origin[1] + height):
                    continue
                lower = landing_vias[via]
                corners = [to_slice(x + cx, y + cy, origin, orient, width, height)
                           for cx, cy in ((lower[0], lower[1]), (lower[2], lower[3]))]
                landing = box(*corners[0], *corners[1])
                if landing[0] < 0 or landing[1] < 0 or landing[2] > width or landing[3] > height:
                    raise CheckError(f"{instance}: {net} via at ({x}, {y}) reaches over the slice's edge")
                found[instance][net].add(landing)

    first = sorted(slices)[0]
    for instance in sorted(slices):
        for net in NETS:
            if not found[instance][net]:
                raise CheckError(f"{instance}: no {args.lower}-{args.upper} via on {net}")
            if found[instance][net] != found[first][net]:
                only_here = len(found[instance][net] - found[first][net])
                only_there = len(found[first][net] - found[instance][net])
                raise CheckError(f"{instance}: {net} landings differ from {first}'s "
                                 f"({only_here} only in {instance}, {only_there} only in {first})")

    with open(args.out, 'w') as out:
        out.write("net\txlo\tylo\txhi\tyhi\n")
        for net in NETS:
            for landing in sorted(found[first][net]):
                out.write(net + ''.join(f"\t{v / units:.4f}" for v in landing) + "\n")
    for net in NETS:
        columns = sorted({(b[0] + b[2]) / 2 / units for b in found[first][net]})
        gaps = [b - a for a, b in zip(columns, columns[1:])]
        print(f"landings: {net} {len(found[first][net])} in every one of {len(slices)} slices, "
              f"{len(columns)} columns, widest gap {max(gaps, default=0):.2f} um")


# report and verdict

def read_json(path):
    # some OpenSTA builds leave the backslash of an escaped name undoubled, which JSON
    # refuses, so such a backslash is doubled before parsing
    text = need(path).read_text()
    text = re.sub(r'\\(.)', lambda match: match[0] if match[1] in '"\\/bfnrtu' else '\\\\' + match[1], text)
    return json.loads(text)


def worst_drop(path, supply, ground):
    with open(need(path)) as table:
        voltages = [float(row['Voltage']) for row in csv.DictReader(table)]
    if not voltages:
        raise CheckError(f"{path}: no voltages")
    return max(voltages) if ground else supply - min(voltages)


def report(args):
    work = Path(args.work)
    session = dict(line.rstrip('\n').split('\t', 1) for line in open(need(work / 'session.tsv')))
    limits = tomllib.loads(need(args.limits).read_text())
    limit = args.limit if args.limit is not None else float(limits['limits']['ir_drop_pct'])

    figures = {}
    for line in open(need(work / 'macro_figures.tsv')):
        master, milliwatts = line.split()
        figures[master] = float(milliwatts)
    masters = defaultdict(int)
    for line in open(need(work / 'macros.tsv')):
        masters[line.split()[1]] += 1
    missing = sorted(set(masters) - set(figures))
    if missing:
        raise CheckError(f"no macro power for {', '.join(missing)}")
    total_w = read_json(work / 'power.json')['Total']['total']
    liberty_macros_w = sum(row['total'] for row in read_json(work / 'macro_power.json'))
    cells_mw = (total_w - liberty_macros_w) * 1e3
    macros_mw = sum(figures[master] * count for master, count in masters.items())

    lines = [
        f"tbm_slice static IR drop at TT and {args.supply} V",
        "",
        f"{'power':<10}{'mW':>10}",
        f"{'cells':<10}{cells_mw:>10.3f}",
        f"{'macros':<10}{macros_mw:>10.3f}",
        f"{'total':<10}{cells_mw + macros_mw:>10.3f}",
        "",
    ]
    for master, count in sorted(masters.items()):
        lines.append(f"{count} {master} at {figures[master]} mW each")
    lines.append(f"Liberty's {liberty_macros_w * 1e3:.3f} mW for the macros is not counted")
    lines.append(f"activity: {session['activity_pins']} cell pins and {session['activity_ports']} input ports "
                 f"from {session['activity_names']} names, {session['activity_clock_ports']} clock ports "
                 f"and {session['activity_outputs']} output ports follow their clocks and drivers")
    lines.append("")

    lines.append("landing points: " + ", ".join(f"{net} {session['landings_' + net]}" for net in NETS))
    lines.append("")
    lines.append(f"{'feed':<12}{'net':<6}{'worst drop mV':>15}{'% of supply':>13}")
    passed = True
    for feed, label in (('pins', 'M6 pins'), ('landings', 'landings')):
        for net in NETS:
            drop = worst_drop(work / f"voltage_{feed}_{net}.csv", args.supply, net == GROUND)
            percent = 100 * drop / args.supply
            lines.append(f"{label:<12}{net:<6}{drop * 1e3:>15.3f}{percent:>13.3f}")
            if feed == 'landings' and percent > limit:
                passed = False
    lines.append("")
    lines.append(f"limit {limit}% a rail, on the landing feed")
    lines.append(f"slice IR: {'PASS' if passed else 'FAIL'}")

    Path(args.out).write_text('\n'.join(lines) + '\n')
    Path(args.power_out).write_text(f"{cells_mw + macros_mw:.3f}\n")
    print('\n'.join(lines))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('activity')
    command.add_argument('activity')
    command.add_argument('--out', required=True)
    command.set_defaults(run=activity)

    command = commands.add_parser('macro-power')
    command.add_argument('--limits', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=macro_power)

    command = commands.add_parser('landings')
    command.add_argument('top_def')
    command.add_argument('--slice-lef', required=True)
    command.add_argument('--tech-lef', required=True)
    command.add_argument('--cell', default='tbm_slice')
    command.add_argument('--lower', default='M6')
    command.add_argument('--upper', default='M7')
    command.add_argument('--out', required=True)
    command.set_defaults(run=landings)

    command = commands.add_parser('report')
    command.add_argument('--work', required=True)
    command.add_argument('--limits', required=True)
    command.add_argument('--limit', type=float)
    command.add_argument('--supply', type=float, required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--power-out', required=True)
    command.set_defaults(run=report)

    args = parser.parse_args()
    try:
        return args.run(args) or 0
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
