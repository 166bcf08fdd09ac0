# Chip fill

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
CORE_CELL_HEIGHT = 10.0

# Fill squares by layer: GDS layer, then (size, space) of each pass, and the clearance to drawn shapes, in um
# A second pass of smaller squares fills what the first leaves, such as the
# strips between the rails of Metal1.
METAL_FILL = [
    ("Metal1", 8, [(4.0, 0.6), (1.2, 0.6)], 0.5),
    ("Metal2", 10, [(4.0, 0.6), (1.2, 0.6)], 0.5),
    ("Metal3", 30, [(4.0, 0.6), (1.2, 0.6)], 0.5),
    ("Metal4", 50, [(4.0, 0.6), (1.2, 0.6)], 0.5),
    ("Metal5", 67, [(4.0, 0.6), (1.2, 0.6)], 0.5),
    ("TopMetal1", 126, [(9.5, 3.2), (5.0, 3.2)], 3.5),
    ("TopMetal2", 134, [(9.5, 3.2), (5.0, 3.2)], 3.5),
]
ACTIV, GATPOLY = 1, 5

# Take the die from the DEF's DIEAREA shape
die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    sys.exit("fill: no die outline on 189/4 in the top cell")
die = db.Region(top.shapes(die_layer)).bbox()

# Collect the outlines of the cells, and of the macros and pads apart
core_cells = db.Region()
blocks = db.Region()
halo_cells = set(os.environ.get("HALO_CELLS", "").split())
halo = um(float(os.environ.get("HALO", "0")))
halos = db.Region()
for instance in top.each_inst():
    for placement in instance.cell_inst.each_cplx_trans():
        box = instance.cell.bbox().transformed(placement)
        if instance.cell.name in halo_cells:
            halos.insert(box.enlarged(halo, halo))
        elif box.height() * dbu < CORE_CELL_HEIGHT and box.width() * dbu < CORE_CELL_HEIGHT * 10:
            core_cells.insert(box)
        else:
            blocks.insert(box)
core_cells.merge()
blocks.merge()
if halo_cells and halos.is_empty():
    sys.exit(f"fill: no instance of {sorted(halo_cells)} in the top cell")
print(f"fill: {blocks.count()} macro and pad outlines, {halos.count()} halos, core cells over {core_cells.area() * dbu * dbu / 1e6:.3f} mm2")

# Leave the seal ring, the pad ring, the macros and the halo unfilled
# Each layer keeps its own clearance from the macros' and pads' outlines too,
# since their shapes reach the outlines.
edge = um(float(os.environ["EDGE_CLEARANCE"]))
allowed = db.Region(die.enlarged(-edge, -edge)) - halos
die_area = die.area() * dbu * dbu
print(f"fill: {(allowed - blocks).area() * dbu * dbu / 1e6:.3f} of {die_area / 1e6:.3f} mm2 open to fill")


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(box)
    return cell


# Fill region with each (cell, footprint) in turn, each in what the ones before left
# What a pass leaves is a few polygons with thousands of holes, which are
# slow to fill, so later passes cut it into 50 um tiles along lines one
# database unit wide. Breaking those polygons by their points instead put
# squares over the holes.
def fill(region, passes):
    cuts = db.Region()
    for x in range(die.left, die.right, um(50)):
        cuts.insert(db.Box(x, die.bottom, x + 1, die.top))
    for y in range(die.bottom, die.top, um(50)):
        cuts.insert(db.Box(die.left, y, die.right, y + 1))
    # Place every pass on a lattice from the die's origin, so that each
    # square lies on the 5 nm grid; left to itself the fill started each
    # polygon at its own corner, off the grid.
    remaining = region.dup()
    for at, (cell, footprint) in enumerate(passes):
        if at > 0:
            remaining -= cuts
        left = db.Region()
        top.fill_region(remaining, cell.cell_index(), footprint, db.Point(0, 0), left, db.Vector(), None)
        remaining = left


# Take off the fill squares that come within the clearance of drawn shapes
# The later passes fill what the first one left, a few polygons with
# thousands of holes, and a few squares still landed on wires there, which
# joined nets. The squares of a layer come flat into one cell of their own,
# since most were placed as arrays.
def drop_fill_near(name, number, cells, keep_out):
    indexes = {cell.cell_index() for cell in cells}
    layer = layout.layer(number, FILL_DATATYPE)
    squares = db.Region(top.begin_shapes_rec(layer))
    squares.merged_semantics = False
    keep = squares.not_interacting(keep_out)
    for instance in [instance for instance in top.each_inst() if instance.cell_index in indexes]:
        instance.delete()
    for index in indexes:
        layout.delete_cell(index)
    holder = layout.create_cell(f"aukiview_fill_{name}")
    holder.shapes(layer).insert(keep)
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    return squares.count() - keep.count()


def filled(number):
    return db.Region(top.begin_shapes_rec(layout.layer(number, FILL_DATATYPE))).area() * dbu * dbu


# Fill each metal around its own shapes
# The macros' and pads' shapes are left out of the reading, since no fill
# comes near them.
unselected = sorted({instance.cell_index for instance in top.each_inst() if instance.cell.bbox().height() * dbu >= CORE_CELL_HEIGHT})
for name, number, passes, clearance in METAL_FILL:
    layer_start = time.time()
    shapes = top.begin_shapes_rec(layout.layer(number, 0))
    shapes.unselect_cells(unselected)
    drawn = db.Region(shapes)
    cells = []
    for at, (size, space) in enumerate(passes):
        inset = um(space / 2)
        cell = fill_cell(f"aukiview_fill_{name}_{at}", [(number, db.Box(inset, inset, inset + um(size), inset + um(size)))])
        cells.append((cell, db.Box(0, 0, um(size + space), um(size + space))))
    keep_out = drawn.sized(um(clearance))
    fill(allowed - blocks.sized(um(clearance)) - keep_out, cells)
    removed = drop_fill_near(name, number, [cell for cell, footprint in cells], keep_out)
    print(f"fill: {name} fill over {filled(number) / die_area:.1%} of the die, in {time.time() - layer_start:.0f} s"
          f"{f', {removed} squares taken off the drawn shapes' if removed else ''}")

# Fill Activ and GatPoly outside every cell
# One shape of each sits in a 6 x 5 um footprint, apart by more than any fill
# spacing, so that poly never crosses Activ and no device is formed.
layer_start = time.time()
feol_clearance = um(float(os.environ.get("FEOL_CLEARANCE", "1.5")))
cell = fill_cell("aukiview_fill_feol", [(ACTIV, db.Box(um(0.4), um(0.4), um(3.4), um(4.6))),
                                        (GATPOLY, db.Box(um(4.0), um(0.5), um(5.6), um(4.5)))])
fill(allowed - blocks.sized(feol_clearance) - core_cells.sized(feol_clearance), [(cell, db.Box(0, 0, um(6.0), um(5.0)))])
print(f"fill: Activ fill over {filled(ACTIV) / die_area:.1%} and GatPoly over {filled(GATPOLY) / die_area:.1%} "
      f"of the die, in {time.time() - layer_start:.0f} s")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.environ["GDS_OUT"], options)
print(f"fill: wrote {os.environ['GDS_OUT']} in {time.time() - start:.0f} s")
