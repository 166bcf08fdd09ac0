005: port buffers, the middle strip and the second sign-off
===========================================================

Two faults of run 004 were layout faults: 27 ports met a register pin with
no buffer, and the unread ``test_mode`` had no entry in the configuration.
The placement now buffers every switching port before its repair, and the
configuration lists ``test_mode`` as an allowed unread input, with the
SRAMs and pad views that the chip bench needs. This run also takes the RTL
in which the PEs are described inside the row and column generate blocks of
``pe_array`` (the same netlist under new register names).

Congestion at the middle columns
--------------------------------

With the port buffers the placement moved, and global routing ran over by 6
tracks on 6 gcell edges, all between x = 626 and 641 um near the top edge::

    Total   786149   394312   50.16%   2 / 1 / 6

Every one of the 224 clock gates clocks one register in each PE of its row,
so the placer puts all of them at the middle of the row: all 224 stood in
columns 7 and 8. Cell area in 19.2 um strips across the core showed the
cause::

    x (um)   541.9  561.1  580.3  599.5  618.7  637.9  657.1  676.3  695.5
    fill     0.57   0.81   0.94   0.75   0.88   0.84   0.82   0.67   0.72

Elsewhere the strips hold about 0.67. A routability-driven placement, tried
first, left 7 tracks over, since the gated trees do not exist when the
cells are spread. A density cap of 65% over the middle one and a half
columns, held while the cells are spread and removed before legalization,
gave a global route with no overflow and a detailed route with no marker
(324 to none in five passes). The routing stage now stops on any overflow;
on the uncapped placement it stops with the 6 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 004
     - 005
   * - Placement WNS (ns)
     - +0.982
     - +1.183
   * - Clock buffers
     - 1,318
     - 1,214
   * - Clock latency (slow) and skew (ns)
     - not recorded
     - 1.166, 0.140
   * - Global-route overflow
     - 0
     - 0 (6 without the cap)
   * - Router DRC markers
     - 0
     - 0
   * - Slow setup WNS (ns)
     - +0.442
     - +0.643
   * - Fast hold WNS (ns)
     - +0.072
     - +0.095
   * - TNS, setup and hold (ns)
     - 0
     - 0
   * - Cell area (um2)
     - 603,130
     - 604,885
   * - Utilization
     - 67.6%
     - 67.8%
   * - Wire (um)
     - 2,974,084
     - 2,938,474
   * - Power (mW)
     - not run
     - 14.06, of it 5.58 in the clock
   * - IR drop
     - not run
     - 0.094% (1.13 mV), limit 1.0%

The routed figures are the sign-off run's; setup is the functional mode's,
hold the same in both modes. The placement slack is the layout tool's
estimate with ideal clocks.

The extracted timing met at both corners with room, so the final stage's
repair found nothing to do. Its repair branch was tried once on the routed
database with a hold aim of 0.12 ns, above the fast corner's +0.098: it put
in 544 hold buffers, routed the changed nets from 225 markers to none and
left hold at +0.142 ns and setup at +0.639 ns, in 13 s. That result was not
kept.

Sign-off
--------

The flow from placement to the routed views took about 80 s with 6
threads. Three whole sign-off runs read this layout, in 1,441, 1,407 and
1,464 s, while the design description and the chip bench were being
changed beside it. The first recorded the run figures, with 22 checks
passed, among them DRC, LVS, routing, antenna, slack, clocks, electrical,
power and IR drop. The last ended OPEN, with 26 checks passed and its
figures within 2% of the record::

    SIGNOFF OPEN pe_array (not signed off): 26 passed; open: mutants, gatesim

Both open checks stop in the chip bench's threshold run, which reads tile 0
frame 0 word 5 as 000000000080ffff instead of 000000000000ffff: on the
final netlist from every start, on the synthesized one from one seed, and
on the RTL as the mutation tool reads it, without delays. The final netlist
is proved equal to the synthesized one and to the RTL, so the mismatch
comes from the order of events in the bench's zero-delay runs, not from the
partition's logic. Both checks are on the pending list.
