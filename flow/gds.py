import re
import sys

import pya

lefs = lef_files.split()
allow = re.compile(allow_empty)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
# the LEFs are given by full path, because the technology's own paths count from the DEF's
# folder and a DEF read from elsewhere would lose its vias with only a warning
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file}: no cell {design}")

# cells of the libraries and macros stand as LEF outlines until their own layout is read
masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in masters and cell.cell_index() != top.cell_index():
        cell.clear()
for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and cell.cell_index() != streamed_top.cell_index()]
missing = [name for name in empty if not allow.match(name)]
for name in empty:
    print(f"empty cell {name}")
if missing:
    sys.exit(f"no layout for {' '.join(missing)}")

streamed.write(out_file)
print(f"wrote {out_file} with {streamed.cells()} cells")
