004: partition routed and signed off for the first time
=======================================================

The 003 placement was taken through the clock tree, routing, extraction, the
GDS merge and the routed views (``make pe_array-route pe_array-gds
pe_array-final-views``, 6 threads), then through a whole sign-off run.

Clock tree
----------

The tree reaches 4,790 flops, 3,584 of them behind the 224 clock gates. Each
gate clocks one register in every PE of its row, so its 16 sinks lie 76.8 um
apart over the whole 1,229 um row, and the placer had put all 224 gates in
columns 7 and 8. With leaves of 8 at most and a skew bound of 0.15 ns the
builder made 1,318 buffers and 434 mm of clock wire::

    [INFO CTS-0901]  Latency 1075.2 - 1195.9 ps, skew 120.7 ps, largest slew at a register 75.9 ps, wire 433814 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 630.8 ps before its last register.

Every gated branch got its own tree, and the gates are clocked early, which
the gating checks need. Hold repair at the fast corner took 208 buffers in
the functional mode and a few more in the shift mode, mostly on the scan
links between registers of different gates.

Congestion
----------

With the tree's nets in, a flat reserve of 0.3 on Metal2 to Metal5 left
2,670 gcell edges over capacity, all on the horizontal layers and all with
free tracks::

    Metal2   159100   49082   30.85%   0 / 1 /    3
    Metal3   189143  149220   78.89%   3 / 0 / 1302
    Metal4   159100   60396   37.96%   0 / 1 /    2
    Metal5   183770  157844   85.89%   3 / 0 / 1363

The row broadcasts, the gated clock rows and the PE read muxes all run east
to west, so horizontal demand is about three times the vertical. The
overflow lay in two bands of each PE column, 7 to 14 um and 43 to 58 um in
from its west edge, not under the TopMetal1 straps. With a reserve of 0.15
on Metal3 and Metal5 and 0.3 kept on the vertical layers, global routing
ended with no overflow (Metal3 59%, Metal5 72%), and detailed routing went
from 341 markers to none in six passes, with 9 antenna diodes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (003)
     - Routed
   * - Cell area (um2)
     - 556,070
     - 603,130
   * - Utilization
     - 62.4%
     - 67.6%
   * - Slow setup WNS (ns)
     - +0.982
     - +0.442
   * - Fast hold WNS (ns)
     - not run
     - +0.072
   * - TNS, setup and hold (ns)
     - 0
     - 0
   * - Global-route overflow
     - 35
     - 0
   * - Router DRC markers
     - not run
     - 0
   * - Wire (um)
     - not run
     - 2,974,084

Routed slacks and area are the sign-off run's, from its own extraction at
each corner in both modes.

Sign-off
--------

The stages from the clock tree to the views took about 1.5 minutes, and the
sign-off run 1,425 s. It passed placement, grid, routing, antenna, DRC, LVS,
parasitics, corners, slack, clocks, SDC, constrained, exceptions, crossings,
equivalence and size, and failed:

- electrical: 27 ports met a register pin with no buffer between.
- structure: ``test_mode`` is an unread input.
- design and rtl: the partition's design description names a flow file
  that does not exist, and gives the reset as synchronous.
- bench, coverage, mutants, gatesim, power and ir: the chip bench did not
  build, first for want of the SRAMs' entries in the configuration, then at
  the pads' supply pins in the chip RTL.
- record: no row of figures yet.

Power and IR drop were therefore not measured. Run 005 takes up the port
buffers and the unread input.
