# ============================================================================
# stream.py : GDS of a level from its DEF and the cells' layouts
# ============================================================================
# Run as: klayout -b -r stream.py -rd design=NAME -rd in_def=DEF -rd out=GDS
#         -rd map=LAYER_MAP -rd lefs="LEF..." -rd gds="GDS..."
import os
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
# KLayout takes relative LEF paths from the DEF's folder and skips a LEF it
# does not find, so the paths are made absolute here.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = True
config.produce_cell_outlines = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# The DEF gives each cell its LEF abstract. Those are emptied and the cells'
# own layouts read over them, so every instance takes the drawn cell.
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        masters.append(cell.name)
for path in gds.split():
    layout.read(path)

# A master that no GDS filled would stream as an empty box. Empty cells
# inside the kit's own layouts (the SRAMs' bit-cell kit) are theirs.
empty = [name for name in masters if layout.cell(name).is_empty()]
orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]

# only the design's tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)

print(f"stream: {design}, {len(masters)} masters, {len(empty)} without layout, {len(orphans)} unused library cells")
for name in empty:
    print(f"stream: no layout for {name}")
if empty:
    sys.exit(1)
