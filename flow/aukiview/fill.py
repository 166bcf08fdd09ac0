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

# Fill shapes by layer: GDS layer, then (width, height, space) of each pass,
# the clearance to drawn shapes, in um, and whether slabs follow
# A second pass of smaller squares fills what the first leaves, such as the
# strips between the rails of Metal1. Metal2 runs upright between the rows'
# pins, and squares on a fixed lattice miss most of the gaps that its wires
# leave, so those gaps get slabs cut to their own outline instead.
METAL_FILL = [
    ("Metal1", 8, [(4.0, 4.0, 0.6), (1.2, 1.2, 0.6)], 0.5, False),
    ("Metal2", 10, [(4.0, 4.0, 0.6)], 0.45, True),
    ("Metal3", 30, [(4.0, 4.0, 0.6), (1.2, 1.2, 0.6)], 0.5, False),
    ("Metal4", 50, [(4.0, 4.0, 0.6), (1.2, 1.2, 0.6)], 0.5, False),
    ("Metal5", 67, [(4.0, 4.0, 0.6), (1.2, 1.2, 0.6)], 0.5, False),
    ("TopMetal1", 126, [(9.5, 9.5, 3.2), (5.0, 5.0, 3.2)], 3.5, False),
    ("TopMetal2", 134, [(9.5, 9.5, 3.2), (5.0, 5.0, 3.2)], 3.5, False),
]
SLAB_WIDTH = (1.0, 5.0)
SLAB_SPACE = 0.45
GRID = 0.005
PAD_SPACERS = ("sg13g2_Filler", "sg13g2_Corner")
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
spacers = {}
for instance in top.each_inst():
    for placement in instance.cell_inst.each_cplx_trans():
        box = instance.cell.bbox().transformed(placement)
        if instance.cell.name in halo_cells:
            halos.insert(box.enlarged(halo, halo))
        elif box.height() * dbu < CORE_CELL_HEIGHT and box.width() * dbu < CORE_CELL_HEIGHT * 10:
            core_cells.insert(box)
        else:
            blocks.insert(box)
            if instance.cell.name.startswith(PAD_SPACERS):
                spacers.setdefault(instance.cell_index, db.Region()).insert(box)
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
    return remaining


# Fill what the lattice left with slabs cut to the gaps
# Each upright trapezoid of the gaps comes back in by half the fill spacing
# on every side, onto the grid, and is split into pieces no wider or taller
# than the kit's largest fill shape.
def fill_slabs(name, number, region):
    cell = layout.create_cell(f"aukiview_fill_{name}_slabs")
    shapes = cell.shapes(layout.layer(number, FILL_DATATYPE))
    grid = um(GRID)
    inset = um(SLAB_SPACE / 2)
    least, most = um(SLAB_WIDTH[0]), um(SLAB_WIDTH[1])
    space = um(SLAB_SPACE)

    def pieces(low, high):
        count = -(-(high - low + space) // (most + space))
        step = (high - low + space) // count // grid * grid
        return [(low + at * step, low + at * step + step - space) for at in range(count)]

    for trapezoid in region.decompose_trapezoids(db.Polygon.TD_vtrapezoids).each():
        box = trapezoid.bbox()
        if not trapezoid.polygon.is_box():
            continue
        left = -(-(box.left + inset) // grid) * grid
        bottom = -(-(box.bottom + inset) // grid) * grid
        right = (box.right - inset) // grid * grid
        top_edge = (box.top - inset) // grid * grid
        if right - left < least or top_edge - bottom < least:
            continue
        for x0, x1 in pieces(left, right):
            for y0, y1 in pieces(bottom, top_edge):
                if x1 - x0 >= least and y1 - y0 >= least:
                    shapes.insert(db.Box(x0, y0, x1, y1))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return cell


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
# comes near them. A pad filler or corner that draws nothing on a layer is
# open to that layer's fill, which keeps its clearance from the pads beside
# it: the pad ring's fillers and corners have no Metal2.
unselected = {instance.cell_index for instance in top.each_inst() if instance.cell.bbox().height() * dbu >= CORE_CELL_HEIGHT}
for name, number, passes, clearance, slabs in METAL_FILL:
    layer_start = time.time()
    index = layout.layer(number, 0)
    open_spacers = [cell for cell in spacers if layout.cell(cell).bbox_per_layer(index).empty()]
    closed = db.Region()
    for instance in top.each_inst():
        if instance.cell_index not in open_spacers and instance.cell_index in unselected:
            for placement in instance.cell_inst.each_cplx_trans():
                closed.insert(instance.cell.bbox().transformed(placement))
    closed.merge()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(sorted(unselected))
    drawn = db.Region(shapes)
    cells = []
    for at, (width, height, space) in enumerate(passes):
        inset = um(space / 2)
        cell = fill_cell(f"aukiview_fill_{name}_{at}", [(number, db.Box(inset, inset, inset + um(width), inset + um(height)))])
        cells.append((cell, db.Box(0, 0, um(width + space), um(height + space))))
    keep_out = drawn.sized(um(clearance))
    region = allowed - closed.sized(um(clearance)) - keep_out
    remaining = fill(region, cells)
    filled_cells = [cell for cell, footprint in cells]
    if slabs:
        filled_cells.append(fill_slabs(name, number, remaining & region))
    removed = drop_fill_near(name, number, filled_cells, keep_out)
    print(f"fill: {name} fill over {filled(number) / die_area:.1%} of the die, {len(open_spacers)} pad spacer types open, "
          f"in {time.time() - layer_start:.0f} s{f', {removed} shapes taken off the drawn shapes' if removed else ''}")

# Fill Activ and GatPoly outside every cell
# Each 5 um footprint holds a 3.4 um Activ square, as the kit's own fill
# does, and three GatPoly strips of 0.85 um, 0.8 um apart, that cross it
# from edge to edge of the footprint. Strips of neighbouring footprints
# join, every strip runs 0.8 um past the square's sides, and the square's
# other two edges lie at least 0.35 um inside a strip, over the kit's
# 0.18 um end cap (GFil.j); strips that ended over a square broke that rule.
# Neither layer is a device layer. Both keep the kit's 4.9 um from the seal
# ring's Activ, with margin.
layer_start = time.time()
feol_clearance = um(float(os.environ.get("FEOL_CLEARANCE", "1.5")))
seal_layer = layout.find_layer(39, 0)
seal = db.Region(top.shapes(seal_layer)) if seal_layer is not None else db.Region()
if seal.is_empty():
    sys.exit("fill: no seal ring on 39/0 in the top cell")
feol_region = allowed - blocks.sized(feol_clearance) - core_cells.sized(feol_clearance) - seal.sized(um(5.5))
cell = fill_cell("aukiview_fill_feol", [(ACTIV, db.Box(um(0.8), um(0.8), um(4.2), um(4.2))),
                                        (GATPOLY, db.Box(0, um(0.4), um(5.0), um(1.25))),
                                        (GATPOLY, db.Box(0, um(2.05), um(5.0), um(2.9))),
                                        (GATPOLY, db.Box(0, um(3.7), um(5.0), um(4.55)))])
fill(feol_region, [(cell, db.Box(0, 0, um(5.0), um(5.0)))])
print(f"fill: Activ fill over {filled(ACTIV) / die_area:.1%} and GatPoly over {filled(GATPOLY) / die_area:.1%} "
      f"of the die, in {time.time() - layer_start:.0f} s")

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], options)
print(f"fill: wrote {os.environ['GDS_OUT']} in {time.time() - start:.0f} s")
