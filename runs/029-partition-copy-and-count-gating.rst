029: clock gating of the partition's row copies, count bits and column counters
==================================================================================

Release 1.2 gates the partition's row copies of the instruction (560
registers), its count bits (256) and its column counters (208), with 48 new
clock gates, as the plan's section on clock gating describes. The partition
was built with ``make THREADS=4 pe_array-final-views pe_array-gds`` and
signed off whole with ``signoff run signoff/pe_array.toml -j 4``.

Placement and routing
---------------------

With the flow of run 027, global routing ran over capacity by 78 tracks,
71 of them on Metal5, all within one PE column east of the middle. The
memory, mask, carry and count gates had gathered there (147 of them in
that column) beside their enable logic, because a gate whose 16 registers
span the row adds no wire wherever it stands in the row. Release 1.1's RTL
routed clean with the same flow at seed 1 but ran over by 56 tracks at seed
2, so the margin was already thin.

The final placement now puts each row-wide gate in a slot of the middle
strip before the timing-driven placement and holds it there. The
experiments, judged at global routing:

.. list-table::
   :header-rows: 1

   * - Gates held in the strip
     - Density
     - Reserves, Metal3 and Metal5
     - Overflow (tracks)
   * - No
     - 0.65
     - 0.10, 0.15
     - 78 (seed 2: 416, seed 3: 69, seed 4: 332)
   * - No
     - 0.60
     - 0.10, 0.10
     - 1
   * - Yes
     - 0.65
     - 0.10, 0.15
     - 13
   * - Yes
     - 0.62
     - 0.10, 0.10
     - 1
   * - Yes
     - 0.62
     - 0.09, 0.10
     - 1
   * - Yes
     - 0.62
     - 0.08, 0.10
     - 0, taken

Sign-off
--------

The whole run ends in SIGNOFF FAIL with 26 checks passed, in 878 s. Two
checks fail::

    fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (618.72, 336.42) in pe_array
    fail power_mw: 5.7724, recorded as 14.097 (within 0.282)

Metal3 holds 29.5% drawn and 5.4% fill, 34.9% together, against 28.8% and
6.5% in run 025. The smaller Metal3 reserve packs more wires on the layer
and leaves fewer gaps wide enough for fill. The power figure moves because
of the gating itself, and the run's row in signoff.csv was not renewed
while drc fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 028)
     - This run
   * - Power, typical corner (mW)
     - 14.10
     - 5.77
   * - Clock network (mW)
     - 5.61
     - 3.11
   * - Registers (mW)
     - 7.75
     - 1.93
   * - Logic (mW)
     - 0.73
     - 0.73
   * - Synthesized cells, registers, clock gates
     - 29,354, 4,790, 224
     - 29,467, 4,792, 272
   * - Cell area (um2)
     - 605,073
     - 604,690
   * - Setup, slow corner (ns)
     - +0.519
     - +0.602
   * - Hold, fast corner (ns)
     - +0.066
     - +0.075

The new gates' enables set up with 2.914 ns (row copies), 4.146 ns (count
bits) and 2.520 ns (column counters) to spare at the slow corner, and hold
with 0.589, 0.369 and 0.596 ns at the fast corner, in sign-off's timing
with its own extraction. The power figures are sign-off's, on the chip
bench's workload at the typical corner, with activity from a run without
cell delays.

The partition's own layout checks (``make pe_array-checks-final``) pass in
both modes. The scan shift and four-state checks were not run on this
layout. They need the chip's netlist: the chip's placed netlist does not
build in the simulator (a spare cell's tie net carries the name of a
cell), and the chip's flow on the new partition views stopped at routing
with 16 global-route overflows in 6 tiles, which were not looked into.

Run 030 carries this partition to sign-off: its fill reaches 35.06% of
Metal3 with pieces up to the kit's 5 um and faulting pieces cut back on the
grid, its pin strip is kept clear during detailed routing, and the chip's
netlist builds in the simulator with the spare ties renamed.
