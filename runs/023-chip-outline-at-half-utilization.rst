023: an outline at 50% utilization, judged at global route
==========================================================

The locked limits now bound the die at 8,790,000 um2, the outline that 50%
utilization of the core less the macro, the SRAMs and their halos gives
with run 020's 906,747 um2 of cells. Run 020's die of 2,690 x 3,370 um
came to 44.9%. The partition was made 11 rows a PE high (run 021), 60 um
shorter, and the chip's floorplan was reworked around it. Each trial below
ran from the floorplan to global routing, about two minutes on 8 threads,
first with a stand-in abstract of the new partition's size and then with
its routed views. Figures are the global router's congested tiles after
the repair at global route, with the flow's slack there.

Cause and fix
-------------

With the partition and the 120 um accumulator strip only 793 um high, the
784 um tile-row buffers beside the partition reached the core's bottom
edge and closed the strip at both ends: 1,648 congested tiles, the wires
of the east side running down the gap outside the core. TRB0 and TRB1 moved
to the column west of the macro, the 596 um program SRAMs took their place,
hung from the partition's top, and TRB2 stands on a 50 um corridor. The
rest of the overflow sat at channel mouths and on the TopMetal1 straps'
via stacks:

- the channels were sized at 85% of the upright tracks where the routing
  reserves leave 77.5%; they are now sized at the reserves;
- the SRAM register bands were 40 um for 50 to 150 registers; at 20 um
  the results ring's channel gets 86 um, all the spare width;
- the strap via stacks closed two tracks in three of Metal2 and Metal4 on
  every strap column; they take two columns of cuts, and the rows leave
  the SRAMs' pin-side halos and the channels' mouths, where no cell stands;
- mouths keep cells out at both ends of the channels beside the partition
  and at the foot of the macro columns;
- global routing keeps 0.1 of Metal3 and 0.05 of Metal4 and Metal5, which
  reach no pin, where the placer still judges crowding at 0.2 and 0.15;
- the readout channel is at least 140 um, since about 490 wires cross its
  middle, and the die 2,680 x 3,270 um, which leaves the core the width
  the channels need and 50% utilization asks.

The router writes no congestion report when no tile is congested, so the
earlier count read a stale file; the count is now kept in a file of its
own. A full global route repeated in the route stage found one or two
congested tiles where the stage before found none, so detailed routing now
follows the guides saved with the global routing stage's database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Congested tiles
     - Slow setup after repair (ns)
   * - Run 020's arrangement, stand-in partition
     - 2,690 x 3,270
     - 1,648
     - -0.000
   * - TRBs west of the macro, TRB2 on a corridor
     - 2,690 x 3,260
     - 31
     - -0.000
   * - The partition's routed views
     - 2,690 x 3,260
     - 29
     - -0.000
   * - Row cuts, router reserves on Metal3 to Metal5
     - 2,690 x 3,260
     - 20 (7 tracks)
     - -0.000
   * - 2,680 x 3,270, divider region, 25 um result port band
     - 2,680 x 3,270
     - 54
     - -0.000
   * - 20 um SRAM register bands
     - 2,680 x 3,270
     - 4
     - -0.000
   * - Two-column strap vias, mouths at the macro columns and partition corners
     - 2,680 x 3,270
     - 0
     - -0.000

Review
------

The new floorplan was reviewed on the trial database by working concrete
cases (doc/design_review.rst, R18 to R24). The review found the readout
channel's busiest cut about 490 wires against the 367 counted, the results
ring's channel crossed by 177 to 203 nets against 169, the divider register
placed 800 um from its clock buffer (DOUT registers 3.9 ns after the CLK
pad), and VDD's TopMetal2 strap in the readout channel reaching the ring on
neither side (an estimated 2.56% drop with the readout draw). The first
three are fixed above and in run 024; the last is judged by sign-off's IR
check on the routed layout.
