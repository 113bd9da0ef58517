import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the reader takes a relative LEF path from the DEF's folder, and with a LEF not found it
# draws a dummy macro that a mirrored instance turns about the wrong edge
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# the LEF outlines place every instance, mirrored ones too; the cell layouts then replace the
# outlines by name, a later file winning, so the slice comes last
masters = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in masters and cell.cell_index() != top.cell_index():
        cell.clear()
for path in cells.split():
    cell_options = pya.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, cell_options)

used = set()
for index in top.called_cells():
    used.add(index)
empty = []
allowed = re.compile(allow_empty) if allow_empty else None
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# other top cells that the cell files brought in are not part of the design
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out}: top cell {top.name}, {len(used)} cells")
