#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = ('VDD', 'VSS')


class CheckError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('top_def')
    parser.add_argument('--slice-lef', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell', default='tbm_slice')
    parser.add_argument('--lower', default='M6')
    parser.add_argument('--upper', default='M7')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        landings(args)
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
