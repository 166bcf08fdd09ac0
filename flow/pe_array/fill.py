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


GRID = um(0.005)


FILL_DATATYPE = 22

# Fill by layer: GDS layer, clearance to drawn shapes, then the pitch and the
# space of the cuts that keep each fill shape within the kit's 5 um, in um
# The fill is cut from the open area, so that it takes what room there is
# between the wires. A piece of the open area within the largest fill size
# is kept whole, and a strip narrower than that across is cut into equal
# lengths from its own ends, so that the strips between the horizontal wires
# of Metal1, Metal3 and Metal5 keep their height and lose only the spaces
# between their pieces. Wider pieces are cut north to south first, and only
# what is still too tall east to west, on a lattice from the die's origin.
# Every cut and every clearance lies on the 5 nm grid. With the lattice
# alone, the partition of run 032 held Metal3 at 34.97% of the die against
# the kit's 35%, and with the pieces cut from their own ends at 35.08%.
METAL_FILL = [
    ("Metal1", 8, 0.42, 5.42, 0.42),
    ("Metal2", 10, 0.42, 5.42, 0.42),
    ("Metal3", 30, 0.42, 5.42, 0.42),
    ("Metal4", 50, 0.42, 5.42, 0.42),
    ("Metal5", 67, 0.42, 5.42, 0.42),
]
SQUARE = 5

# Fill sizes of the kit's extra rules: metal fill at least 1 um wide and
# 0.42 um apart, top-metal fill at least 5 um wide and 3 um apart and off
# drawn metal
SMALLEST_WIDTH = 1.0
SMALLEST_SPACE = 0.42
TOP_METAL_FILL = 9.5
TOP_METAL_SPACE = 3.2
TOP_METAL_CLEARANCE = 3.5
ACTIV, GATPOLY = 1, 5

# Take the die from the DEF's DIEAREA shape
die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    sys.exit("fill: no die outline on 189/4 in the top cell")
die = db.Region(top.shapes(die_layer)).bbox()
die_area = die.area() * dbu * dbu

# Keep the fill off the strip along the die's edge, where the top's wires
# reach the pins, and the top metals' fill further in, where the top's
# straps end
edge = um(float(os.environ["EDGE_CLEARANCE"]))
top_metal_edge = um(float(os.environ["TOP_METAL_EDGE_CLEARANCE"]))


def density(number, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return 0.0
    return db.Region(top.begin_shapes_rec(index)).merged().area() * dbu * dbu / die_area


# Lay tiles on a lattice from the die's origin over a box
def lattice(width, height, space, box):
    pitch_x = um(width + space)
    pitch_y = um(height + space)
    inset = um(space / 2)
    tiles = db.Region()
    tiles.merged_semantics = False
    for y in range(box.bottom - box.bottom % pitch_y, box.top, pitch_y):
        for x in range(box.left - box.left % pitch_x, box.right, pitch_x):
            tiles.insert(db.Box(x + inset, y + inset, x + inset + um(width), y + inset + um(height)))
    return tiles


# Lay the cuts' strips across the die, north to south or east to west
def strips(pitch, space, upright):
    cuts = db.Region()
    inset = um(space / 2)
    if upright:
        for x in range(die.left, die.right, um(pitch)):
            cuts.insert(db.Box(x + inset, die.bottom, x + um(pitch) - inset, die.top))
    else:
        for y in range(die.bottom, die.top, um(pitch)):
            cuts.insert(db.Box(die.left, y + inset, die.right, y + um(pitch) - inset))
    return cuts


# Cut each metal's fill from its open area
total_shapes = 0
for name, number, clearance, pitch, space in METAL_FILL:
    layer_start = time.time()
    drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    inside = die.enlarged(-edge, -edge)
    open_area = db.Region(inside) - drawn.sized(um(clearance), um(clearance), SQUARE)
    narrow = um(SMALLEST_WIDTH / 2)
    open_area = open_area.sized(-narrow, -narrow, SQUARE).sized(narrow, narrow, SQUARE) & open_area
    # Pieces of the open area that already fit within the fill's largest
    # size are taken whole, so that no cut falls across them, and a strip
    # that is narrow across and long along is cut into equal lengths from
    # its own ends. The rest is cut on the lattice.
    largest = um(pitch - space)
    whole = open_area.with_bbox_width(0, largest + 1, False).with_bbox_height(0, largest + 1, False)
    rest = open_area - whole
    cut = db.Region()
    lattice_pieces = db.Region()
    for piece in rest.each():
        box = piece.bbox()
        along_x = box.height() <= largest
        if not along_x and box.width() > largest:
            lattice_pieces.insert(piece)
            continue
        length = box.width() if along_x else box.height()
        count = -(-(length + um(space)) // (largest + um(space)))
        # Round the step up to the grid, so that the last piece is no longer
        # than the others
        step = -(-(-(-(length + um(space)) // count)) // GRID) * GRID
        gaps = db.Region()
        for index in range(1, count):
            at = (box.left if along_x else box.bottom) + index * step - um(space)
            gaps.insert(db.Box(at, box.bottom, at + um(space), box.top) if along_x
                        else db.Box(box.left, at, box.right, at + um(space)))
        cut += db.Region(piece) - gaps
    fill = lattice_pieces & strips(pitch, space, True)
    tall = fill.with_bbox_height(largest + 1, None, False)
    fill = (fill - tall) + (tall & strips(pitch, space, False)) + whole + cut

    # Take off what is narrower than the fill's minimum width, then drop the
    # pieces that still break the fill's width or spacing
    fill = fill.sized(-narrow, -narrow, SQUARE).sized(narrow, narrow, SQUARE) & fill
    faults = fill.width_check(um(SMALLEST_WIDTH)).polygons(1)
    faults += fill.space_check(um(SMALLEST_SPACE)).polygons(1)
    faults += fill.notch_check(um(SMALLEST_SPACE)).polygons(1)
    faulty = fill.interacting(faults)
    fill = fill.not_interacting(faults)

    # Cut the faulting pieces back from their faults and keep what passes
    # Dropped whole, they left Metal3 at 34.9% of the die against the kit's
    # 35%. A piece that broke a rule broke it only with another such piece,
    # so what is left of it keeps its space to the pieces kept above.
    # The cuts are the faults' boxes, widened by the space and snapped out
    # to the 5 nm grid, so that what is left stays on it.
    cuts = db.Region()
    for box in faults.each_merged():
        box = box.bbox().enlarged(um(SMALLEST_SPACE), um(SMALLEST_SPACE))
        cuts.insert(db.Box(box.left // GRID * GRID, box.bottom // GRID * GRID,
                           -(-box.right // GRID) * GRID, -(-box.top // GRID) * GRID))
    trimmed = faulty - cuts
    trimmed = trimmed.sized(-narrow, -narrow, SQUARE).sized(narrow, narrow, SQUARE) & trimmed
    again = trimmed.width_check(um(SMALLEST_WIDTH)).polygons(1)
    again += trimmed.space_check(um(SMALLEST_SPACE)).polygons(1)
    again += trimmed.notch_check(um(SMALLEST_SPACE)).polygons(1)
    again += (trimmed + fill).space_check(um(SMALLEST_SPACE)).polygons(1)
    trimmed = trimmed.not_interacting(again)
    dropped = faulty.count()
    fill = fill + trimmed

    # Stop on any fill piece over the kit's largest fill size
    if not fill.with_bbox_max(um(pitch - space) + 1, None, False).is_empty():
        sys.exit(f"fill: {name} fill over {pitch - space:.2f} um across")

    # Stop on any fill off the 5 nm grid
    if not (fill ^ fill.snapped(GRID, GRID)).is_empty():
        sys.exit(f"fill: {name} fill off the {GRID * dbu * 1000:.0f} nm grid")

    drawn_share = drawn.merged().area() * dbu * dbu / die_area
    fill_share = fill.area() * dbu * dbu / die_area
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
    total_shapes += fill.count()
    print(f"fill: {name} drawn {drawn_share:.1%}, fill {fill_share:.1%}, together {drawn_share + fill_share:.1%}, "
          f"{fill.count()} shapes, {dropped} cut back, in {time.time() - layer_start:.0f} s", flush=True)

# Fill the top metals in whole tiles
# TopMetal1 fill keeps clear of the partition's own straps. The partition
# draws nothing on TopMetal2, but the top's supply straps cross it east to
# west, so TopMetal2 fill also keeps off a lane around each place where a
# strap is to run.
lane_pitch = um(float(os.environ["LANE_PITCH"]))
lane_centre = um(float(os.environ["LANE_CENTRE"]))
lane_half = um(float(os.environ["LANE_WIDTH"]) / 2)
lanes = db.Region()
for centre in range(die.bottom + lane_centre, die.top + lane_half, lane_pitch):
    lanes.insert(db.Box(die.left, centre - lane_half, die.right, centre + lane_half))
inside = die.enlarged(-top_metal_edge, -top_metal_edge)
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    layer_start = time.time()
    drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    keep_out = drawn.sized(um(TOP_METAL_CLEARANCE), um(TOP_METAL_CLEARANCE), SQUARE)
    if name == "TopMetal2":
        keep_out += lanes
    tiles = lattice(TOP_METAL_FILL, TOP_METAL_FILL, TOP_METAL_SPACE, inside)
    fill = tiles.inside(db.Region(inside)).not_interacting(keep_out)
    drawn_share = drawn.merged().area() * dbu * dbu / die_area
    fill_share = fill.area() * dbu * dbu / die_area
    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
    total_shapes += fill.count()
    print(f"fill: {name} drawn {drawn_share:.1%}, fill {fill_share:.1%}, together {drawn_share + fill_share:.1%}, "
          f"{fill.count()} shapes in {time.time() - layer_start:.0f} s", flush=True)

# Report Activ and GatPoly, which the cells hold
# The rows and their fillers cover the whole core, so no front-end fill has
# room in the partition.
print(f"fill: Activ {density(ACTIV):.1%} and GatPoly {density(GATPOLY):.1%} "
      f"in the cells, no front-end fill")

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], options)
print(f"fill: wrote {total_shapes} shapes into {os.environ['TOP']} of {os.environ['GDS_OUT']} "
      f"in {time.time() - start:.0f} s")
