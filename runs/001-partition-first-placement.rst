001: first placement of the partition
=====================================

The partition was synthesized at 16 memory bits a PE and placed on a core
of 1,297.92 x 846.72 um, sized from the synthesized area for 60% utilization
with scan flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 35,361
     - 38,564
   * - Buffers
     - 2,709
     - 5,103
   * - Flip-flops
     - 5,814
     - 5,814, all scan
   * - Clock gates
     - 288
     - 288
   * - Cell area (um2)
     - 560,318
     - 667,868
   * - Utilization
     -
     - 60.8%
   * - WNS, TNS (ns)
     -
     - +1.034, 0
   * - Global-route overflow
     -
     - 9

The worst endpoints were reset recovery into the memory bits of row 15
(+1.034 ns); the worst register path ran from a row register's ``b_sel``
through the B select, the lookup, the write merge and the load OR into a
memory bit (+1.667 ns). Left to the placer, the 16 x 16 grid came out turned
and folded, with PE (0,0) at the east edge. Each PE's registers are now held
to a band of rows in their own grid cell, which put all 256 PEs in place.

Timing at placement leaves margin, so the RTL needed no change. The cell
count (35,361) is well over the plan's 21,000, which led to run 002.
