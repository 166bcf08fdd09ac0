# Chip seal ring

import os
import time

import klayout.db as db
import pya

start = time.time()


# Raise rather than exit, since KLayout's application ends with status 0 on sys.exit
def stop(message):
    raise RuntimeError(f"seal_ring: {message}")


layout = db.Layout()
layout.read(os.environ["GDS_IN"])
top = layout.cell(os.environ["TOP"])
if top is None:
    stop(f"{os.environ['GDS_IN']} has no cell {os.environ['TOP']}")

# Take the die from the DEF's DIEAREA shape
die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    stop("no die outline on 189/4 in the top cell")
die = db.Region(top.shapes(die_layer)).bbox()
print(f"seal_ring: die {die.to_dtype(layout.dbu)}")

# Draw the kit's seal ring PCell over the whole die
# The PCell keeps its edgeBox margin on every side of w and l, and w runs
# along y, so the die's height goes into w and its width into l.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("no SG13_dev library; run klayout with -n sg13g2 and KLAYOUT_PATH at the kit")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
margin = float(str(defaults["edgeBox"].default).rstrip("um"))
width = die.width() * layout.dbu - 2 * margin
height = die.height() * layout.dbu - 2 * margin
ring = layout.cell(layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"}))
ring_box = ring.bbox()
if ring_box.width() != die.width() or ring_box.height() != die.height():
    stop(f"the ring spans {ring_box.to_dtype(layout.dbu)}, not the die")

# Copy its shapes into the top cell, with no cell of its own
placement = db.ICplxTrans(die.left - ring_box.left, die.bottom - ring_box.bottom)
shapes = 0
for index in layout.layer_indexes():
    region = db.Region(ring.begin_shapes_rec(index)).transformed(placement)
    if index == die_layer or region.is_empty():
        continue
    top.shapes(index).insert(region)
    shapes += region.count()
layout.delete_cell_rec(ring.cell_index())

# Report how far in from the die edge the ring's Metal1 reaches
metal1 = db.Region(top.shapes(layout.layer(8, 0))).merged()
ring_metal = metal1.interacting(db.Region(die).edges().extended_in(round(margin / layout.dbu) * 2)).merged()
reach = (ring_metal.holes().bbox().left - die.left) * layout.dbu
print(f"seal_ring: {shapes} shapes, ring metal within {reach:.1f} um of the die edge")

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], options)
print(f"seal_ring: wrote {os.environ['GDS_OUT']} in {time.time() - start:.0f} s")
