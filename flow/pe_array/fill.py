# Partition fill

import os
import sys
import time

import klayout.db as db

start = time.time()
layout = db.Layout()
layout.read(os.environ["GDS_IN"])
top = layout.cell(os.environ["TOP"])
if top is None:
    sys.exit(f"fill: {os.environ['GDS_IN']} has no cell {os.environ['TOP']}")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


FILL_DATATYPE = 22
ROW_HEIGHT = 3.78

# Fill tiles by layer: GDS layer, clearance to drawn shapes, tile width and
# height, space between tiles, and whether the tiles follow the rows, in um
# Each tile is cut from the open area, so that it takes what room there is
# between the wires and stays within the 5 um that a fill shape may span.
# Every lattice starts at the die's origin and every clearance keeps square
# corners, so each shape lies on the 5 nm grid. The Metal1 tiles stand one
# between each pair of rails. Metal5 is the fullest routing layer, and
# reaches the kit's minimum density only with fill down to the layer's
# minimum width and the fill's minimum clearance of 0.42 um.
METAL_FILL = [
    ("Metal1", 8, 0.42, 4.2, 3.38, 0.4, True),
    ("Metal2", 10, 0.42, 4.2, 4.2, 0.4, False),
    ("Metal3", 30, 0.42, 4.2, 4.2, 0.4, False),
    ("Metal4", 50, 0.42, 4.2, 4.2, 0.4, False),
    ("Metal5", 67, 0.42, 4.2, 4.2, 0.4, False),
    ("TopMetal1", 126, 3.5, 9.5, 9.5, 3.2, False),
]
SQUARE = 5
SMALLEST_WIDTH = 0.2
SMALLEST_AREA = 0.2
ACTIV, GATPOLY = 1, 5

# Take the die from the DEF's DIEAREA shape
die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    sys.exit("fill: no die outline on 189/4 in the top cell")
die = db.Region(top.shapes(die_layer)).bbox()
die_area = die.area() * dbu * dbu

# Keep the fill off the strip along the die's edge, where the top's wires
# reach the pins, and TopMetal1 fill further in, where the top's straps end
edge = um(float(os.environ["EDGE_CLEARANCE"]))
top_metal_edge = um(float(os.environ["TOP_METAL_EDGE_CLEARANCE"]))


def density(number, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return 0.0
    return db.Region(top.begin_shapes_rec(index)).merged().area() * dbu * dbu / die_area


# Lay tiles on a lattice from the die's origin over a box
def lattice(width, height, space, row_aligned, box):
    pitch_x = um(width + space)
    pitch_y = um(ROW_HEIGHT) if row_aligned else um(height + space)
    inset_x = um(space / 2)
    inset_y = (pitch_y - um(height)) // 2
    tiles = db.Region()
    for y in range(box.bottom - box.bottom % pitch_y, box.top, pitch_y):
        for x in range(box.left - box.left % pitch_x, box.right, pitch_x):
            tiles.insert(db.Box(x + inset_x, y + inset_y, x + inset_x + um(width), y + inset_y + um(height)))
    return tiles


# Cut each metal's fill from its open area
total_shapes = 0
for name, number, clearance, width, height, space, row_aligned in METAL_FILL:
    layer_start = time.time()
    drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    limit = top_metal_edge if name.startswith("TopMetal") else edge
    inside = die.enlarged(-limit, -limit)
    open_area = db.Region(inside) - drawn.sized(um(clearance), um(clearance), SQUARE)
    fill = open_area & lattice(width, height, space, row_aligned, inside)

    # Drop slivers and specks
    narrow = um(SMALLEST_WIDTH / 2)
    fill = fill.sized(-narrow, -narrow, SQUARE).sized(narrow, narrow, SQUARE) & fill
    fill = fill.with_area(um(1) * um(SMALLEST_AREA), None, False)

    drawn_share = drawn.merged().area() * dbu * dbu / die_area
    fill_share = fill.area() * dbu * dbu / die_area
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
    total_shapes += fill.count()
    print(f"fill: {name} drawn {drawn_share:.1%}, fill {fill_share:.1%}, together {drawn_share + fill_share:.1%}, "
          f"{fill.count()} shapes in {time.time() - layer_start:.0f} s", flush=True)

# Fill TopMetal2 between the lanes that the top's straps take
# The partition draws nothing on TopMetal2, but the top's supply straps
# cross it east to west, so fill there is kept off a lane around each place
# where a strap is to run.
layer_start = time.time()
lane_pitch = um(float(os.environ["LANE_PITCH"]))
lane_centre = um(float(os.environ["LANE_CENTRE"]))
lane_half = um(float(os.environ["LANE_WIDTH"]) / 2)
inside = die.enlarged(-top_metal_edge, -top_metal_edge)
lanes = db.Region()
for centre in range(die.bottom + lane_centre, die.top + lane_half, lane_pitch):
    lanes.insert(db.Box(die.left, centre - lane_half, die.right, centre + lane_half))
tiles = lattice(9.5, 9.5, 3.2, False, inside)
tiles.merged_semantics = False
fill = tiles.inside(db.Region(inside)).not_interacting(lanes)
top.shapes(layout.layer(134, FILL_DATATYPE)).insert(fill)
total_shapes += fill.count()
print(f"fill: TopMetal2 fill {fill.area() * dbu * dbu / die_area:.1%} outside {lanes.count()} lanes "
      f"of {2 * lane_half * dbu:.1f} um, {fill.count()} shapes in {time.time() - layer_start:.0f} s", flush=True)

# Report Activ and GatPoly, which the cells hold
# The rows and their fillers cover the whole core, so no front-end fill has
# room in the partition.
print(f"fill: Activ {density(ACTIV):.1%} and GatPoly {density(GATPOLY):.1%} "
      f"in the cells, no front-end fill")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.environ["GDS_OUT"], options)
print(f"fill: wrote {total_shapes} shapes into {os.environ['TOP']} of {os.environ['GDS_OUT']} "
      f"in {time.time() - start:.0f} s")
