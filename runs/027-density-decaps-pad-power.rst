027: the chip's own density at the kit's minimums, decap cells, and the analog pads' power
=========================================================================================

Release 1.0 (run 026) left two figures that did not hold up. Over the die
less the pixel array's box and its 30 um halo, which is the area that the
chip draws itself, GatPoly (12.0%) and Metal2 (33.0%) were under the kit's
global minimums of 15% and 35%, so the density rows of the pending list
blamed the black box for a shortfall that was partly the chip's. And
sign-off gave each of the seven analog pads 8.17 mW of switching power
(57.2 mW in all), though the workload gives their pad pins no activity.
This run fixes both without touching the RTL, the outline, the pad ring or
the partition, and signs off the new layout.

Causes
------

The density of the chip's own area, split by region on run 026's final GDS:

==============  ========  =======  =======
Region          Area      GatPoly  Metal2
==============  ========  =======  =======
Pad ring cells  2.11 mm2  1.5%     22.4%
Gap and edge    2.35 mm2  12.9%    40.4%
Partition       0.83 mm2  20.2%    39.5%
SRAMs           0.70 mm2  19.8%    37.1%
Top's rows      0.76 mm2  24.1%    26.5%
==============  ========  =======  =======

- The kit's pad fillers and corners draw no Metal2 and no GatPoly at all,
  and fill kept clear of every pad outline.
- Metal2 runs upright between the rows' pins, and the 4 um and 1.2 um fill
  squares on a fixed lattice fitted almost none of the gaps that its wires
  leave: 0.4% Metal2 fill in a 200 x 100 um sample of the east rows, where
  9.7% of the area was free and at least 1 um wide.
- The front-end fill put 21% GatPoly into its footprint. The rows' plain
  fillers are not poly-free: sg13g2_fill_8 carries 36% GatPoly, so decap
  cells (40%) add little GatPoly but more Activ (50% against 37%) and
  Metal1.

The analog pads' figure is the power analysis's own default: the pad's
padres pin, left open on this chip, is an inout pin in the kit's Liberty,
so the analysis took it for a driver of its own 15 pF and gave it the
default input activity of 0.1 per ns at 3.3 V: 0.5 x 15 pF x (3.3 V)^2 x
1e8/s = 8.17 mW. The kit's unmodified Liberty gives the same figure.

Fixes
-----

- The rows are filled with sg13g2_decap_8 and sg13g2_decap_4 ahead of
  every detailed route, plain fillers only in gaps under 1.92 um: 42,127
  and 3,709 decap cells, 0.56 mm2 (commit f39fcc3).
- Metal2 fill also covers the pad ring's fillers and corners, and the gaps
  that the lattice leaves get slabs cut to their own outline, 1 to 5 um
  wide and 0.45 um apart. Activ and GatPoly fill have a lattice each, as
  in the kit's own fill, with GatPoly strips of 5 x 1.4 um at 6 x 2.5 um
  (47%). Fill starts 42 um from the die's edge, 5.6 um inside the seal
  ring (commit 0772e6e).
- The pads' Liberty copy that sign-off reads declares the analog pad's
  padres pin an input, and the open pins are listed as allowed undriven
  (commits 6ae93d6 and dbbd5cd). Synthesis keeps reading a copy without
  that edit: with it, synthesis reordered its mapping (11,340 cells against
  11,326) although the pin drives nothing, and release 1.0's netlist stays.
- Every GDS is written without a date (commit c1a75ff): the partition's
  GDS, rebuilt from the same database, no longer matched its sign-off
  run's file only because of its header, so the partition was signed off
  again on the rebuilt file.
- scripts/check_density.py measures both areas from the final GDS and runs
  in ``make signoff-checks`` (commit a29d741). On run 027's GDS without
  fill it fails on six limits.

Density
-------

By check_density on the final GDS, drawn and fill datatypes together:

=========  ======================  ======================  ==========  =============
Layer      Own area, run 026       Own area, run 027       Whole die   Global limit
=========  ======================  ======================  ==========  =============
Activ      37.6%                   39.8%                   28.7%       35 to 55%
GatPoly    12.0%                   16.9%                   12.2%       15% at least
Metal1     44.0%                   47.5%                   34.2%       35 to 60%
Metal2     33.0%                   46.2%                   33.1%       35 to 60%
Metal3     54.2%                   55.1%                   39.7%       35 to 60%
Metal4     55.7%                   56.5%                   40.5%       35 to 60%
Metal5     52.7%                   53.6%                   38.5%       35 to 60%
TopMetal1  49.6%                   49.8%                   36.0%       25 to 70%
TopMetal2  42.7%                   43.0%                   30.9%       25 to 70%
=========  ======================  ======================  ==========  =============

The 12 windows of 800 um (at a 400 um step) that are clear of the pixel
array lie within their limits on every layer: Activ 33.4 to 39.0%, Metal1
to Metal5 no lower than 31.8% and no higher than 58.5%.

Layout
------

Only the stages from global routing on changed, since the decap cells
replace the fillers there; synthesis, floorplan, placement and the clock
tree repeat release 1.0's exactly (11,326 cells). The whole chip flow took
under two minutes. After the last repair the flow's timing read slow setup
-0.000 ns and fast hold +0.149 ns (shift-mode stage), with 0 router markers
and 0 antenna violations, and the kit's DRC on the tables metal1 (M1.b
among them), metal and front-end fillers and seal ring found nothing on the
GDS (10 minutes).

Sign-off
--------

The partition's GDS, rebuilt from the same database, was signed off again
on the rebuilt file (1,832 s)::

    SIGNOFF PASS pe_array: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

with run 026's figures: setup +0.519 ns slow, hold +0.066 ns fast, 14.1 mW.

The chip's whole run on the GDS of commit 0772e6e (5,000 s or so, 4,534 s
of it in drc)::

    SIGNOFF FAIL aukiview (not signed off): 29 passed; failed: record; open: drc; not applicable: frozen, rebuilt, faults

- record failed on power alone: 65.355 mW against the 122.42 mW recorded,
  which is the analog pad fix; ``signoff run --only power --record``
  renewed the figure (commit 0db5fab).
- drc failed on the density rules over the black box, each on the pending
  list (AFil.g, GFil.g, M1.j, M2.j; AFil.g2 in 20 windows; M1Fil.h to
  M5Fil.h in 16, 19, 15, 14 and 15), and on GFil.j in 285 places, which the
  old row for Metal1 and Metal2 (``*.j``) matched by mistake: GatPoly fill
  strips that ended over Activ fill squares, under the kit's 0.18 um end
  cap. The two lattices of the front-end fill were not aligned. The fill
  was redrawn as one footprint in which three strips cross each square from
  edge to edge, so that no strip ends over a square (commit 0db5fab), and
  each pending row now names its rule alone. The kit's own DRC script on a
  200 x 300 um clip around three of the reported places found no GFil.j
  place on either fill, so that test did not reproduce the failure and
  shows nothing; the release run is the check of the redrawn fill.
- structure failed in a first start on the seven open padres pins, now
  inputs with no driver; they are listed as allowed (commit dbbd5cd), and
  the run above was started again.

Slack on sign-off's extraction, the worst end of each mode and corner (the
lockup latches, which borrow, show 0 and are left out)::

    func  slow  hold +0.236 ns        shift slow  hold +0.385 ns
    func  typ   hold +0.172 ns        shift typ   hold +0.209 ns
    func  fast  hold +0.074 ns (u_loader.trb2_capture[62] SCD, both modes)

Static IR drop: VDD 1.14% and VSS 1.25% (run 026: 1.11% and 1.29%). LVS
compared 72,650 instances with the decap cells (68,342 in run 026) and
passed its 29 items. Power 65.35 mW: internal 22.95, switching 13.87,
leakage 0.040, macros 31.43 (the partition, the SRAMs and the pixel
array's readout draw) and pads 11.81 mW, against 69.0 mW of pads in run
026.

The project's own checks (``make signoff-checks``) all passed::

    PASS check-utilization 3 s        49.9%
    PASS check-halo 18 s
    PASS check-sensor-supplies 31 s
    PASS check-four-state 1 s
    PASS check-scan-shift 87 s
    PASS check-macro-interface 44 s
    PASS check-clock 22 s             insertion 3.358 ns, skew 0.477 ns
    PASS check-flat-timing 34 s       hold +0.066 ns fast
    PASS check-density 217 s

check_density passed again on the redrawn fill (GatPoly 16.6% over the
chip's own area, 12.0% over the die).

Before and after
----------------

==============================  ===============  ===============
Figure                          Run 026          Run 027
==============================  ===============  ===============
GatPoly, chip's own area        12.0%            16.6%
Metal2, chip's own area         33.0%            46.2%
Decap cells                     0                45,836 (0.56 mm2)
Power, typical corner           122.4 mW         65.4 mW
Pads' power                     69.0 mW          11.8 mW
IR drop VDD / VSS               1.11% / 1.29%    1.14% / 1.25%
Hold, fast corner               +0.064 ns        +0.074 ns
Clock insertion / skew          3.367 / 0.490    3.358 / 0.477 ns
==============================  ===============  ===============

Release run
-----------

``signoff run signoff/aukiview.toml --release`` at commit 0db5fab, on the
same layout with the redrawn fill and the renewed power figure (4,551 s, 8
threads)::

    SIGNOFF FAIL aukiview (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

drc failed on the ten density rules over the black box and on nothing
else; record passed its 16 items and levels passed. The release run leaves
out the kit's extra rules on a die of over 10,000 cells, GFil.j among them::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

A drc run with the extra rules (``signoff run signoff/aukiview.toml --only
drc``, 6 threads) on the same GDS had finished its extra rules, and was
still in its density rules, when this record was written. Its log of the
front-end filler rules reads::

    Rule GFil.a: 0 error(s)
    Rule GFil.b: 0 error(s)
    Rule GFil.c: 0 error(s)
    Rule GFil.f: 0 error(s)
    Rule GFil.j: 0 error(s)

So the redrawn fill clears the end cap that the first fill broke in 285
places. Its raw marker files also hold nine Metal2 width and space
markers, on edges 5 to 65 nm long, and 317 Metal2 to Metal5 area markers,
all inside the partition's outline; whether sign-off counts them is not
known until the run ends. The release run on the same GDS, run with 8
threads where this one has 6, reported no such marker among its main
rules. The run's verdict is not recorded.

Reports and hand-off
--------------------

``make reports`` wrote doc/reports/ from the release run's folder and the
partition's run. Port margins (flat, sign-off's extraction): DOUT setup
+1.362 ns and hold +1.358 ns, SPI_CS_N to SPI_MISO +3.169 ns, RST_N to
SPI_MISO +0.819 ns, SCAN_IN hold +0.243 ns at the fast corner, SCAN_EN
+8.102 / +6.394 ns, SCAN_OUT +13.939 / +3.163 ns, DOUT_CLK +14.402 /
+3.410 ns. ``make handoff`` passed its 142 items on the new GDS; doc/pads.rst
is unchanged.

Not run
-------

The stricter antenna deck on the new GDS; ``make signoff`` from a clean
checkout of the release commit (the layout stages were rebuilt in the
working build, and the partition's GDS rebuilt from its database).
