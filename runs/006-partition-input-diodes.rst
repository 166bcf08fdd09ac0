006: diodes on the partition's inputs
=====================================

The top drives the partition's data inputs over its own wires, and the
partition's abstract carries no antenna values, so the top's antenna check
cannot see the gates behind these pins. The routing stage now puts an
antenna diode beside the buffer of each of the 182 data inputs before
global routing; the clock input is left to the tree's root buffer, and the
unread ``test_mode`` gets none. Placement and the clock tree are those of
run 005.

The routed layout was checked again in both modes by the flow's own checks,
which now trace the scan chains through the hold repair's delay cells. Both
chains hold 2,395 flops in the routed layout, as at placement. Before this
change, the trace stopped at the delay cell behind ``scan_in[0]``, took the
chains as not stitched, and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 005
     - 006
   * - Global-route overflow
     - 0
     - 0
   * - Router DRC markers
     - 0 (324 at the first pass)
     - 0 (317 at the first pass)
   * - Slow setup WNS (ns)
     - +0.643
     - +0.600
   * - Fast hold WNS (ns)
     - +0.095
     - +0.098
   * - TNS, setup and hold (ns)
     - 0
     - 0
   * - Cell area (um2)
     - 604,885
     - 604,495
   * - Wire (um)
     - 2,938,474
     - 2,941,060
   * - Power (mW)
     - 14.06
     - 14.07

The routed figures are the sign-off run's. Setup fell by 0.04 ns. The cell
area fell by 390 um2 although the diodes add 990 um2, so the repairs that
follow global routing ended with smaller cells elsewhere.

Sign-off
--------

The routing stage and the final stage took 54 s. The first whole sign-off
run (1,629 s) recorded the figures; every check passed but two whose
pending rows no longer had a failure under them, since the chip bench,
changed meanwhile, now passes its gate-level runs on both netlists and
catches 29 of 30 of the partition's mutants. The rows were dropped, and the
second run (1,784 s) compared its figures with the record::

    SIGNOFF PASS pe_array: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Its other figures: 34,119 placed cells at 67.8% of the core, a clock
latency of 1.161 ns with 0.159 ns of skew and 50 ps of slew at the
registers, and a static drop of 0.095% (1.14 mV) against the 1.0% limit.
