010: chip placement with routing channels
=========================================

The chip had been placed with 16,186 buffers among its 29,271 cells, a
global-route overflow of 11,729 and a worst slack of -0.404 ns. The netlist
was synthesized again from the current RTL, with the results ring's new
read register and the gate that holds SPI_MISO low in reset (11,431 cells,
2,435 registers), and placed on a new floorplan with fewer repairs.
Slacks are the layout tool's placement estimate at the slow corner with
ideal clocks and the forwarded clocks' cells estimated; they rest on the
partition's current views, which are estimates until it is routed.

Congestion
----------

The overflow sat where the wires of the right-hand SRAMs had nowhere to go.
The tile-row buffers hung from the macro's bottom edge, so they closed both
ends of the readout channel: the model SRAMs' read data (128 wires) came
down their column and had to cross TRB2 on Metal5 alone to reach the load
bus (201% at 2102, 1325). The results ring's pins faced TRB2's back across
72 um. And the moment accumulators, which nothing held in their strip, were
drawn up the right column, which put 700 of their nets into the hottest
tiles::

    before: Total  2858851  446420  15.62%  17 / 14 / 11729
    after:  Total  3062681  353683  11.55%   4 /  4 /    51

The tile-row buffers now hang from the partition's top edge, so the readout
channel runs across the whole core. Every channel in front of turned SRAM
pins is sized from its wires: the SRAM's used pins (140 or 108, counted in
the netlist) and the wires that pass along it, over 2.63 tracks per um
(Metal2 and Metal4, 70% for global routing, filled to 90%), plus 8 um for
the two TopMetal1 straps whose via stacks close both layers. The results
ring moved next to the partition, so that its channel opens into the
accumulator strip and TRB2's into the readout channel. The readout channel
grew from 120 to 160 um and the accumulator strip from 150 to 190 um, both
derived in the floorplan settings. Soft blockages keep the channels past
the register bands for wires, and the accumulators and the result port are
held in their strips with the logic in front of their registers. Metal5 is
closed over the macro's readout strip, where global routing had taken four
nets out through the halo.

The core grew from 1,999.20 x 2,638.44 um to 2,039.52 x 2,717.82 um, and the
die from 2,700 x 3,340 um to 2,740 x 3,420 um (+3.8%).

Buffers
-------

The repair log of the last placement shows where the buffers came from:
the timing-driven placer grew the cell area by 80% and timing repair ended
with 14,811 ``rebuffer`` cells. Two causes served no limit:

- The layout tool's cures against crosstalk (RSZ-9970, RSZ-9972) and the
  long-wire cuts that come with them. On one global placement, repair_design
  put in 7,771 buffers with them and 2,697 without. They are now off in
  ``tools/aukiview_place.tcl``.
- The timing-driven placer ran with ideal clocks, so the result port missed
  by the forwarded clock's pad delay and every path into it was buffered.
  The forwarded clocks are now estimated before global placement too.

The spread of the accumulators over 1.8 to 2.7 mm cost the rest; held in
their strip they meet timing without buffer chains.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last placement
     - Run 010
   * - Die (um)
     - 2,700 x 3,340
     - 2,740 x 3,420
   * - Cells
     - 29,271
     - 16,408
   * - Buffers
     - 16,186
     - 2,920
   * - Inverters
     - 2,157
     - 3,002
   * - Tie cells
     - 1,561
     - 1,561
   * - Cell area (um2)
     - 457,998
     - 275,393
   * - Utilization of the core less macros, SRAMs, partition and halos
     - 42.2%
     - 20.3%
   * - The same with the partition counted as cells
     - 68.5%
     - 52.3%
   * - WNS, TNS (ns)
     - -0.404, -12.38
     - -0.064, -0.508
   * - Hold WNS (ns)
     - -0.684
     - -0.629
   * - Global-route overflow
     - 11,729
     - 51

Two ends fail. The program fetch runs from ``u_ucode1`` over 651 um to
``u_sequencer.fetch_word`` (-0.064 ns): bit i of the two program banks
stands 606 um apart in their stacked column, and the bank multiplexer sits
between them. RST_N now reaches SPI_MISO through the new gate, from the pad
at the top left to the pad on the right, 3,547 um, of which the two pads
take 5.0 ns (-0.016 ns). The functional constraints bound that path to one
clk period from pin to pin, as for RST_N's other paths; until then the SPI
port's output budget had been taken off it, which read -19.9 ns. The
accumulators, the shift enable into the DOUT_CLK register and the results
ring's read data now meet.

The 51 tracks of overflow lie in 33 tiles, and 40 of them at the results
ring's channel mouth by the partition's south-east corner. The wires there are
mostly the reset and shift-enable buffer chains of the accumulators, and the
worst tiles hold strap via stacks, which leave 8 to 16 of about 21 vertical
tracks. The same floorplan gave 16 to 23 on earlier netlists.

The floorplan check passes, with new checks of the channel widths, the open
readout channel and the accumulators' strip; on the last placement these
three failed. The early sign-off run ended SIGNOFF PARTIAL with lock,
exceptions, constrained and sdc passed.

Not done here: hold repair (-0.629 ns, mostly into the SRAMs' inputs),
the clock tree, and routing. The plan's floorplan section still gives the
old channel, strip and die sizes.
