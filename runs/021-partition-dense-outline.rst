021: partition at 11 rows a PE, with its own fill
=================================================

The chip's die-area goal of 8,790,000 um2 needs the partition about 60 um
shorter. Its cells filled 66.6% of the 12-row outline, so the PE was cut
from 12 rows to 11 (core 1,228.80 x 665.28 um, 60.48 um less), at the same
width. The band that holds each PE's registers went from 5 rows to 4, which
hold its 952.6 um2 of scan flops at 82%, and the logic kept its 7 rows
between two bands (60% placed, 69% routed). The derivation stands in the
design plan, section Partition floorplan. The pins, scan ports and supply
straps are placed from the pitch that the floorplan finds, and moved with it.

Congestion after the clock tree
-------------------------------

The placement routed globally without overflow at the old reserves, but
after the clock tree Metal3 and Metal5 ran over by 32 tracks, 23 of them
between x = 590 and 641 um. The tree builder had moved each clock gate to
the middle of its 16 registers, which span the whole row: 213 of the 224
gates ended within the middle 96 um, and the cell area there rose from 57%
to 86-96%::

    x (um)       561.1  580.3  599.5  618.7  637.9  657.1
    placed       0.55   0.57   0.58   0.57   0.55   0.55
    after tree   0.71   0.72   0.86   0.89   0.83   0.85

The gates are now held in place while the tree is built, which left 2
tracks. These lay beside the capped strip, where the gates that the cap
pushed out had gathered, so the cap now spans two and a half columns instead
of one and a half, and covers only the logic rows, since the bands hold
their flops at 82%. Two single tracks of Metal3 stayed over, on gcell edges
with free tracks, at x = 979 and 245 um. A routability-driven placement,
with its target lowered to 0.85, left 2 and then 1 track, so the Metal3
reserve was lowered from 0.15 to 0.12; Metal5 keeps 0.15. Global routing
then ended with no overflow, and the router went from 402 markers to none in
six passes::

    Metal3          221234        137493           62.15%             0 /  0 /  0
    Metal5          212185        159624           75.23%             0 /  0 /  0
    Total           726163        395143           54.42%             0 /  0 /  0

The tree has 1,432 buffers (1,214 in run 005), a latency of 1.19 to 1.29 ns
and 98 ps of skew at the slow corner by the tree builder.

Fill
----

The partition's GDS now carries its own fill, in its top cell, from a
script of the flow. Each metal's fill is cut from its open area, 0.42 um off
drawn metal, in pieces of at most 4.58 um on a lattice from the die's
origin::

    fill: Metal1 drawn 33.5%, fill 13.4%, together 46.9%, 15097 shapes, 0 dropped, in 46 s
    fill: Metal2 drawn 9.7%, fill 29.8%, together 39.5%, 32152 shapes, 1707 dropped, in 35 s
    fill: Metal3 drawn 28.3%, fill 7.1%, together 35.4%, 8140 shapes, 195 dropped, in 11 s
    fill: Metal4 drawn 9.0%, fill 36.0%, together 44.9%, 31524 shapes, 684 dropped, in 15 s
    fill: Metal5 drawn 24.5%, fill 8.2%, together 32.7%, 6191 shapes, 17 dropped, in 3 s
    fill: TopMetal1 drawn 5.6%, fill 26.0%, together 31.6%, 2397 shapes in 1 s
    fill: TopMetal2 drawn 0.0%, fill 31.2%, together 31.2%, 2880 shapes in 1 s
    fill: Activ 38.7% and GatPoly 20.1% in the cells, no front-end fill

The first fill took every piece down to 0.2 um and kept them 0.4 um apart.
Its density run failed TM2.c alone, since the partition draws nothing on
TopMetal2, but the extra rules gave 605,392 markers on fill under 1 um wide
or under 0.42 um apart (MxFil.a1, MxFil.b). The fill now keeps to both, and
cuts the pieces north to south before east to west, so that the strips
between horizontal wires keep their height. The chip's TopMetal2 straps
cross the partition, so TopMetal2 fill leaves a 24 um lane every 80 um, and
the chip must put its straps on these lanes.

Metal5 cannot reach the kit's minimum of 35% this way. Of its die area,
13.3% lies 0.42 um or more from its wires and 9.7% in places at least 1 um
wide, so the fill can add no more than about 9.7% to its 24.5%. Channels
kept free of wires for fill in each PE row did not fit the routing:

.. list-table::
   :header-rows: 1

   * - Channels in each PE row
     - Reserves, Metal3 and Metal5
     - Global-route overflow
   * - None
     - 0.12, 0.15
     - 0
   * - Metal3 1.68 um, Metal5 2.52 um
     - 0.12, 0.15
     - 8
   * - Metal3 1.5 um, Metal5 2.2 um
     - 0.12, 0.15
     - 13
   * - Metal3 1.5 um, Metal5 2.2 um
     - 0.10, 0.10
     - 2
   * - Metal3 1.5 um
     - 0.12, 0.15
     - 6
   * - Metal5 1.5 um
     - 0.12, 0.15
     - 2
   * - Metal5 1.5 um
     - 0.10, 0.15
     - 1

The 12-row outline, rebuilt from the flow of run 018, is no better: its
Metal5 holds 22.8% drawn and would take about 9% of fill, about 32% in all.
The layout is therefore the one without channels, and Metal5's density is
on the pending list.

Sign-off
--------

The flow from the floorplan to the routed views took about 2 minutes with 6
threads, the GDS merge and fill about 4. The partition's own checks passed
on the placed and the routed layout in both modes, with both scan chains at
2,395 flops. The whole sign-off run (1,938 s, with --record) passed 26
checks and failed drc::

    SIGNOFF FAIL pe_array (not signed off): 26 passed; failed: drc; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Besides Metal5's density, 12,539 fill pieces spanned over 5 um (MxFil.a2):
the fill script picked the pieces to cut a second time at one exact height
instead of from a least height. With that corrected, no fill piece spans over
4.58 um, and drc and lvs ran again on the new GDS alone::

    PASS  lvs          9 of 9 items passed, 835 s
    OPEN  drc          3 of 4 items passed, 1450 s
            fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (618.72, 336.42) in pe_array [open: ...]

Every other rule of the main, extra and density decks passed, the fill's
width, spacing and span among them.

Slack by mode and corner, from the sign-off run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.507
     - +0.310
   * - func
     - typ
     - +1.406
     - +0.178
   * - func
     - fast
     - +1.613
     - +0.087
   * - shift
     - slow
     - +10.880
     - +0.310
   * - shift
     - typ
     - +11.263
     - +0.178
   * - shift
     - fast
     - +11.470
     - +0.087

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 rows (run 018)
     - 11 rows
   * - Die (um)
     - 1,237.44 x 733.32
     - 1,237.44 x 672.84
   * - Core (um)
     - 1,228.80 x 725.76
     - 1,228.80 x 665.28
   * - Cell area (um2)
     - 604,495
     - 605,877
   * - Utilization of the core
     - 67.8%
     - 74.1%
   * - Setup WNS, func, slow (ns)
     - +0.600
     - +0.507
   * - Hold WNS, fast, both modes (ns)
     - +0.098
     - +0.087
   * - TNS, setup and hold (ns)
     - 0
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - Router markers
     - 0
     - 0 (402 at the first pass)
   * - DRC
     - 0, without density
     - M5.j alone (pending), every other rule clean
   * - IR drop, VDD
     - 0.095% (run 006)
     - 0.084% (1.01 mV)
   * - Power (mW)
     - 14.07
     - 13.94
   * - Wire (um)
     - 2,941,060
     - 2,846,830
   * - Sign-off
     - PASS, 28 checks, 1,460 s
     - FAIL on drc, 26 passed, 1,938 s; drc OPEN and lvs PASS on the corrected GDS (1,450 s)

The 12-row figures are the recorded row of the partition's sign-off.

Open and unchecked
------------------

- Metal5's global density (M5.j) is 32.7% against 35%, on the pending
  list. The 12-row outline does not meet it either.
- The chip's TopMetal2 straps must lie on the partition's fill lanes,
  centred 40 um above its bottom edge and every 80 um up. The chip's layout
  does not do so yet, and no chip run has checked the partition's fill
  against the chip's own shapes.
- The Metal3 reserve of 0.12 rests on the router's result alone: global
  routing at 0.15 left 1 to 2 tracks over on gcell edges with free tracks.
- The whole sign-off run read the first, faulty fill. Only drc and lvs ran
  on the corrected GDS; the other checks do not read the GDS.
