# GDS merge

import os
import sys

import klayout.db as db

# Read the routed DEF, with the kit's cell layouts in place of the LEF macros
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.read_lef_with_def = False
lefdef.map_file = os.environ["LAYER_MAP"]
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = os.environ["CELL_GDS"].split()
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
print(f"gds: read {os.environ['GDS_DEF']} with {len(lefdef.macro_layout_files)} cell libraries")

# Stop on a single top cell missing, or a placed cell without a layout
tops = [cell.name for cell in layout.top_cells()]
if tops != [os.environ["TOP"]]:
    sys.exit(f"gds: top cells {tops}, not {os.environ['TOP']}")
top = layout.cell(os.environ["TOP"])
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {empty[:5]}")
print(f"gds: {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells, all with layouts")

# Count the port labels and pin shapes of the top
pins = 0
labels = 0
for info in layout.layer_infos():
    shapes = top.shapes(layout.layer(info))
    if info.datatype == 2:
        pins += shapes.size()
    elif info.datatype == 25:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
print(f"gds: {pins} pin shapes and {labels} labels on the top")

# Write without a date, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print(f"gds: wrote {os.environ['GDS']}")
