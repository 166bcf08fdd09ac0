# Layer density of the chip's own area

import os
import sys
import time

import klayout.db as db

check = "check_density"


def fail(message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_density.py GDS TOP BLACK_BOX HALO_UM")
gds, top_name, black_box, halo_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"missing input {gds}")

# Kit's density limits: drawn plus fill datatype, global and 800 um window
# Each row: name, drawn layer, global minimum and maximum, window minimum
# and maximum, in percent (None where the kit sets no window rule)
LAYERS = [
    ("Activ", 1, 35, 55, 25, 65),
    ("GatPoly", 5, 15, None, None, None),
    ("Metal1", 8, 35, 60, 25, 75),
    ("Metal2", 10, 35, 60, 25, 75),
    ("Metal3", 30, 35, 60, 25, 75),
    ("Metal4", 50, 35, 60, 25, 75),
    ("Metal5", 67, 35, 60, 25, 75),
    ("TopMetal1", 126, 25, 70, None, None),
    ("TopMetal2", 134, 25, 70, None, None),
]
FILL_DATATYPE = 22
WINDOW_UM = 800.0
STEP_UM = 400.0

start = time.time()
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    fail(f"{gds} has no cell {top_name}")
dbu = layout.dbu
print(f"{check}: read {gds} in {time.time() - start:.0f} s")

# Find the die and the black box
die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    fail("no die outline on 189/4 in the top cell")
die = db.Region(top.shapes(die_layer)).bbox()
boxes = [instance.cell.bbox().transformed(trans)
         for instance in top.each_inst() if instance.cell.name == black_box
         for trans in instance.cell_inst.each_cplx_trans()]
if len(boxes) != 1:
    fail(f"expected one instance of {black_box} in {top_name}, found {len(boxes)}")
halo = round(halo_um / dbu)
keep_out = boxes[0].enlarged(halo, halo) & die
own = db.Region(die) - db.Region(keep_out)
die_area = die.area()
own_area = own.area()
print(f"{check}: die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, {black_box} with {halo_um:g} um halo "
      f"{keep_out.area() * dbu * dbu / 1e6:.3f} mm2, own area {own_area * dbu * dbu / 1e6:.3f} mm2")


# List the window origins along one side, the last flush with the far edge
def origins(low, high, size, step):
    points = list(range(low, high - size + 1, step))
    if not points or points[-1] + size < high:
        points.append(high - size)
    return points


size = round(WINDOW_UM / dbu)
step = round(STEP_UM / dbu)
windows = [db.Box(x, y, x + size, y + size)
           for x in origins(die.left, die.right, size, step)
           for y in origins(die.bottom, die.top, size, step)]
clear = [window for window in windows if not window.overlaps(keep_out)]
print(f"{check}: {len(windows)} windows of {WINDOW_UM:g} um at a {STEP_UM:g} um step, {len(clear)} clear of {black_box}")
if not clear:
    fail(f"no window is clear of {black_box}")

# Measure each layer over the die, the own area and every clear window
failures = []
rows = []
for name, number, global_min, global_max, window_min, window_max in LAYERS:
    layer_start = time.time()
    shapes = db.Region()
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    if shapes.is_empty():
        fail(f"no {name} shapes in {gds}")
    shapes.merge()
    whole = shapes.area(die) / die_area
    inside = (shapes.area(die) - shapes.area(keep_out)) / own_area
    coverage = [shapes.area(window) / window.area() for window in clear]
    low, high = min(coverage), max(coverage)
    status = "ok"
    if inside * 100 < global_min:
        failures.append(f"{name} {inside:.1%} of the own area under {global_min}%")
        status = "LOW"
    if global_max is not None and inside * 100 > global_max:
        failures.append(f"{name} {inside:.1%} of the own area over {global_max}%")
        status = "HIGH"
    under = sum(1 for value in coverage if window_min is not None and value * 100 < window_min)
    over = sum(1 for value in coverage if window_max is not None and value * 100 > window_max)
    if under or over:
        failures.append(f"{name} {under} clear windows under {window_min}% and {over} over {window_max}%")
        status = "WINDOW"
    limits = f"{global_min}" + (f" to {global_max}" if global_max else "")
    window_limits = f"{window_min} to {window_max}" if window_min is not None else "none"
    rows.append((name, whole, inside, limits, low, high, window_limits, status))
    print(f"{check}: {name} die {whole:.1%}, own area {inside:.1%}, clear windows {low:.1%} to {high:.1%} "
          f"({status}, {time.time() - layer_start:.0f} s)")

# Print the table for the plan
print()
print(f"{'Layer':<10} {'Whole die':>9} {'Own area':>9} {'Global (%)':>10} {'Windows min':>11} {'Windows max':>11} {'Window (%)':>10}")
for name, whole, inside, limits, low, high, window_limits, status in rows:
    print(f"{name:<10} {whole:>9.1%} {inside:>9.1%} {limits:>10} {low:>11.1%} {high:>11.1%} {window_limits:>10}")
print()

if failures:
    for failure in failures:
        print(f"{check}: miss: {failure}")
    fail(f"{len(failures)} density limits missed over the area outside {black_box}")
print(f"PASS {check}: every layer within the kit's global limits over the own area "
      f"and within the window limits in {len(clear)} clear windows ({time.time() - start:.0f} s)")
