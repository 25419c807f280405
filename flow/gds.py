import os
import sys

import klayout.db as db

def_path = os.environ["GDS_DEF"]
out_path = os.environ["GDS_OUT"]
lefs = [os.path.abspath(path) for path in os.environ["LAYOUT_LEFS"].split()]
cell_gds = os.environ["GDS_INPUTS"].split()

# READ THE DEF
# The technology's reader options are kept, but its LEF list is replaced by absolute paths:
# the stored list is relative to the DEF's folder, and a LEF that is not found costs every via
tech = db.Technology.technology_from_xml(open(os.environ["GDS_LYT"]).read())
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.macro_resolution_mode = 2   # cells as empty placeholders for their GDS

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cells()[0]
print(f"read {def_path}: top cell {top.name}, {len(layout.top_cells())} top cells")

# MERGE THE CELLS' AND SRAMS' LAYOUT
# Each cell that the DEF left empty is filled from the library files
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or not target.is_empty():
            continue
        target.copy_tree(cell)
    print(f"merged {path}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
empty = [name for name in empty if not name.startswith("VIA")]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

# PIN SHAPES
# The block's pins are written on datatype 16 only; the kit's decks and a parent's router read
# datatype 20 as metal. The library cells keep their own layout
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    shapes = top.shapes(index)
    top.shapes(layout.layer(info.layer, 20)).insert(shapes)
    copied += shapes.size()
print(f"copied {copied} pin shapes of the block to datatype 20")

# VIAS
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    sys.exit("no via cells in the streamed layout: the LEF files were not read")
print(f"{vias} via cells")

# WRITE
# No write time in the library and structure headers, so that the same DEF gives the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_path, save)
print(f"wrote {out_path}")
