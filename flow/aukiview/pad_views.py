#!/usr/bin/env python3
# Pad views for sign-off
#
# Generates one LEF and one GDS that hold the platform's pad cells and its
# bond pad, under build/; nothing it writes is committed.

import os
import sys

import klayout.db as db

# Join the LEFs, the bond pad's without its version line
io_lef, bond_lef, io_gds, bond_gds, out_lef, out_gds = sys.argv[1:7]
with open(io_lef) as handle:
    text = handle.read()
with open(bond_lef) as handle:
    bond = [line for line in handle if not line.startswith("VERSION")]
if "MACRO bondpad_70x70" not in "".join(bond):
    sys.exit(f"pad_views: no bond pad in {bond_lef}")
with open(out_lef, "w") as handle:
    handle.write(text.rstrip("\n") + "\n\n" + "".join(bond))

# Join the layouts
layout = db.Layout()
layout.read(io_gds)
layout.read(bond_gds)
if not layout.has_cell("bondpad_70x70") or not layout.has_cell("sg13g2_Corner"):
    sys.exit("pad_views: the joined layout lacks the bond pad or the corner cell")
layout.write(out_gds)
print(f"pad_views: wrote {out_lef} and {out_gds} with {layout.cells()} cells")
