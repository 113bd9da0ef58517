import os
import re

import pya

# cells as outlines only: no wiring, no supply straps, no pin or obstruction shapes of the masters
def read_def(path, lef_files):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.produce_labels = False
    config.produce_pins = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    layout = pya.Layout()
    layout.read(path, options)
    # the memories are drawn from their LEF outlines below
    fill = [cell.cell_index() for cell in layout.each_cell() if re.match(r"(FILLER|TAPCELL|DECAP|fake)", cell.name)]
    layout.delete_cells(fill)
    # the die area is drawn as a frame, and the cells, which the reader leaves empty, as their
    # LEF outlines
    top = layout.top_cell()
    top.move(layout.find_layer(pya.LayerInfo("OUTLINE")), layout.layer(pya.LayerInfo("DIE")))
    cells = layout.layer(pya.LayerInfo("CELLS"))
    sizes = macro_sizes(lef_files)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in sizes:
            width, height = sizes[cell.name]
            cell.shapes(cells).insert(pya.DBox(0, 0, width, height))
    return layout


def def_section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"{design}: no {name} section")
    return text[start:end]


def texts(cell, layer, items, size, rotated=False):
    for text, x, y in items:
        shape = pya.DText(text, pya.DTrans(1 if rotated else 0, False, pya.DVector(x, y)))
        shape.size = size
        shape.halign = pya.HAlign.HAlignCenter
        shape.valign = pya.VAlign.VAlignCenter
        cell.shapes(layer).insert(shape)


# a tall memory is named along its length, a flat one above it
def memory_labels(cell, layer, placed):
    for name, extent in placed:
        centre = extent.center()
        if extent.height() > extent.width():
            texts(cell, layer, [(name, centre.x, centre.y)], min(2.4, extent.width() / 3.2), rotated=True)
        else:
            texts(cell, layer, [(name.replace("\n", " "), centre.x, extent.top + 2.5)], 2.0)


# functional names of the slice's memories, by instance name
MEMORIES = [
    (r"g_engine\[(\d+)\]\.u_engine\..*u_id_table", "E{} ID table"),
    (r"g_engine\[(\d+)\]\.u_engine\.u_request_store", "E{} context store\n(requests)"),
    (r"g_engine\[(\d+)\]\.u_engine\.u_signature_store", "E{} context store\n(signatures)"),
    (r"g_engine\[(\d+)\]\.u_engine\.u_ucode", "E{} microcode store"),
    (r"u_records\.u_buffer_(high|low)", "record buffer\n({})"),
]


def memory_name(instance):
    for pattern, name in MEMORIES:
        match = re.match(pattern, instance.replace("\\", ""))
        if match:
            return name.format(match.group(1))
    raise ValueError(f"no name for memory {instance}")


def def_unit(text):
    return 1.0 / int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# memories of the slice from its DEF, in the slice's own coordinates, drawn from their LEF size
# because the reader leaves every macro cell empty
def memories(slice_text, sizes, dbu):
    placed = []
    pattern = r"^\s*-\s+(\S+)\s+(fake\S+)\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, def_section(slice_text, "COMPONENTS"), re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) * dbu, int(y) * dbu
        placed.append((memory_name(name), pya.DBox(x, y, x + width, y + height)))
    if not placed:
        raise ValueError(f"{slice_def}: no memories")
    return placed


lefs = lef_files.split()
layout = read_def(design, lefs)
top = layout.top_cell()
text = open(design).read()
memory_layer = layout.layer(pya.LayerInfo("MEMORY"))
text_layer = layout.layer(pya.LayerInfo("TEXT"))
mark_layer = layout.layer(pya.LayerInfo("MARK"))
halo_layer = layout.layer(pya.LayerInfo("HALO"))

slice_layout = read_def(slice_def, lefs) if slice_def != design else layout
slice_text = open(slice_def).read() if slice_def != design else text
placed = memories(slice_text, macro_sizes(lefs), def_unit(slice_text))
unit = def_unit(text)

if slice_def == design:
    for name, extent in placed:
        top.shapes(memory_layer).insert(extent)
    memory_labels(top, text_layer, placed)
else:
    # every slice copy shows the slice's own cells and memories
    block = layout.cell(slice_layout.top_cell().name)
    block.clear()
    block.copy_tree(slice_layout.top_cell())
    for name, extent in placed:
        block.shapes(memory_layer).insert(extent)
    slices = sorted(inst.dbbox() for inst in top.each_inst() if inst.cell_index == block.cell_index())
    names = re.findall(r"^\s*-\s+(u_slice_(\d+))\s+tbm_slice\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)",
                       def_section(text, "COMPONENTS"), re.M)
    items = []
    for _, number, x, y in names:
        x, y = int(x) * unit, int(y) * unit
        extent = [b for b in slices if abs(b.left - x) < 0.01 and abs(b.bottom - y) < 0.01]
        if len(extent) != 1:
            raise ValueError(f"slice {number} not found at {x} {y}")
        items.append((f"slice {number}", extent[0].center().x, extent[0].top - 12))
    texts(top, text_layer, items, 9.0)

    # keep-out and halo: the hard placement blockage is keep-out and halo together
    hard = re.findall(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                      def_section(text, "BLOCKAGES"))
    if len(hard) != 1:
        raise ValueError(f"{len(hard)} hard placement blockages, expected the keep-out alone")
    x1, y1, x2, y2 = (int(value) * unit for value in hard[0])
    top.shapes(halo_layer).insert(pya.DBox(x1, y1, x2, y2))
    halo_width = float(halo)
    top.shapes(mark_layer).insert(pya.DBox(x1 + halo_width, y1 + halo_width, x2 - halo_width, y2 - halo_width))
    texts(top, text_layer, [("keep-out and halo", (x1 + x2) / 2, y1 - 6)], 7.0)

    # hub band: the widest gap between rows of slices
    bottoms = sorted({round(b.bottom, 3) for b in slices})
    tops = sorted({round(b.top, 3) for b in slices})
    gaps = sorted(((bottoms[i + 1] - tops[i], tops[i], bottoms[i + 1]) for i in range(len(tops) - 1)), reverse=True)
    _, band_bottom, band_top = gaps[0]
    die = top.dbbox()
    texts(top, text_layer, [("hub band", die.center().x + 70, (band_bottom + band_top) / 2)], 9.0)

    # port edges: a bar over the span of each edge's pins
    pins = []
    for entry in re.split(r"\n\s*-\s+", def_section(text, "PINS"))[1:]:
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place is None:
            raise ValueError(f"pin {entry.split()[0]} is not placed")
        pins.append((entry.split()[0], place.group(1), place.group(2)))
    edges = {"west": [], "east": [], "south": []}
    for name, x, y in pins:
        x, y = int(x) * unit, int(y) * unit
        if name in ("VDD", "VSS"):
            continue
        if x <= die.left + 1:
            edges["west"].append(y)
        elif x >= die.right - 1:
            edges["east"].append(y)
        elif y <= die.bottom + 1:
            edges["south"].append(x)
        else:
            raise ValueError(f"pin {name} is on no west, east or south edge")
    bar = 4.0
    west, east, south = edges["west"], edges["east"], edges["south"]
    top.shapes(mark_layer).insert(pya.DBox(die.left, min(west), die.left + bar, max(west)))
    top.shapes(mark_layer).insert(pya.DBox(die.right - bar, min(east), die.right, max(east)))
    top.shapes(mark_layer).insert(pya.DBox(min(south), die.bottom, max(south), die.bottom + bar))
    texts(top, text_layer, [
        ("capture ports", die.left + 40, max(west) + 8),
        ("record stream", die.right - 42, max(east) + 8),
        ("ring and scan", (min(south) + max(south)) / 2, die.bottom + 10)], 8.0)

# the view takes its settings before the layout
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-lazy-rendering", "false"), ("cell-box-visible", "false")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()

style = {
    "DIE": ("#303030", "#ffffff", 1, 2),
    "CELLS": ("#9fb3c8", "#c9d6e3", 0, 1),
    "MEMORY": ("#8a3b12", "#e8893c", 0, 1),
    "HALO": ("#7a1f6e", "#f0c8ea", 0, 1),
    "MARK": ("#7a1f6e", "#b0309f", 0, 1),
    "TEXT": ("#1a1a1a", "#1a1a1a", 0, 1),
}
for name in ["CELLS", "DIE", "MEMORY", "HALO", "MARK", "TEXT"]:
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    frame, fill, dither, line = style[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = int(image_width)
extent = top.dbbox()
height = int(round(width * extent.height() / extent.width()))
view.save_image_with_options(out, width, height, 0, 1, 0, extent.enlarged(2, 2), False)
print(f"wrote {out}: {width} x {height} px")
