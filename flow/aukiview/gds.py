# Chip GDS merge

import os
import re
import sys
import time

import klayout.db as db

start = time.time()
LABEL_DATATYPE = 25
PIN_DATATYPE = 2
BOUNDARY_LAYER, BOUNDARY_DATATYPE = 189, 0


# Read the routed DEF, with the layouts of the cells, pads, memories and partition
# The reader looks for relative LEF paths beside the DEF, so every path is
# made absolute.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.abspath(os.environ["LAYER_MAP"])
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
print(f"gds: read {os.environ['GDS_DEF']} with {len(lefdef.macro_layout_files)} layout files in {time.time() - start:.0f} s")

tops = [cell.name for cell in layout.top_cells()]
if tops != [os.environ["TOP"]]:
    sys.exit(f"gds: top cells {tops}, not {os.environ['TOP']}")
top = layout.cell(os.environ["TOP"])

# Draw the black box's pins and labels from its LEF
# The black box has no layout, so its cell holds the LEF's pin shapes on the
# drawing and pin purposes, one label a pin, and nothing else. Its
# obstructions are left out, since they are no metal.
black_box = os.environ["BLACK_BOX"]
if not layout.has_cell(black_box):
    sys.exit(f"gds: the DEF places no {black_box}")
numbers = {}
for line in open(os.environ["LAYER_MAP"]):
    words = line.split()
    if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
        numbers[words[1][:-4], LABEL_DATATYPE] = int(words[2])
    elif len(words) == 4 and "LEFPIN" in words[1].split(","):
        numbers[words[0], int(words[3])] = int(words[2])
lef_text = open(os.environ["BLACK_BOX_LEF"]).read()
macro = re.search(rf"^MACRO {black_box}\n(.*?)^END {black_box}", lef_text, re.M | re.S)
if not macro:
    sys.exit(f"gds: {os.environ['BLACK_BOX_LEF']} has no macro {black_box}")
target = layout.cell(black_box)
target.clear_shapes()
pin_shapes = 0
pin_labels = 0
for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro[1], re.M | re.S):
    labelled = False
    for metal, rects in re.findall(r"LAYER (\w+) ;\s*((?:RECT [^;]+;\s*)+)", body):
        for corners in re.findall(r"RECT ([^;]+);", rects):
            box = db.DBox(*map(float, corners.split()))
            for datatype in (0, PIN_DATATYPE):
                target.shapes(layout.layer(numbers[metal, datatype], datatype)).insert(box)
            pin_shapes += 1
            if not labelled:
                target.shapes(layout.layer(numbers[metal, LABEL_DATATYPE], LABEL_DATATYPE)).insert(db.DText(pin, box.center().x, box.center().y))
                labelled = True
                pin_labels += 1
    if not labelled:
        sys.exit(f"gds: the LEF pin {pin} of {black_box} has no shape")

# Draw the black box's outline, so that its cell spans the macro as placed
# and the fill keeps its halo from the whole outline
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro[1], re.M)
if not size:
    sys.exit(f"gds: the LEF gives {black_box} no size")
target.shapes(layout.layer(BOUNDARY_LAYER, BOUNDARY_DATATYPE)).insert(db.DBox(0, 0, float(size[1]), float(size[2])))
print(f"gds: {black_box} drawn as {pin_shapes} pin shapes, {pin_labels} labels and its outline, no devices")

# Stop on a placed cell without a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {empty[:5]}")
print(f"gds: {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells, all with layouts")

# Count the port labels and pin shapes of the top
pins = 0
labels = 0
for info in layout.layer_infos():
    shapes = top.shapes(layout.layer(info))
    if info.datatype == PIN_DATATYPE:
        pins += shapes.size()
    elif info.datatype == LABEL_DATATYPE:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
print(f"gds: {pins} pin shapes and {labels} labels on the top")

# Write without a date, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print(f"gds: wrote {os.environ['GDS']} in {time.time() - start:.0f} s")
