016: the chip's first whole sign-off run
========================================

The outline of run 014, the shift stage's setup repair without sizing
down, and the final stage's extraction with the pads' outer pins apart.
The flow's own extraction gave slow setup +0.080 ns and fast hold +0.131 ns
after the last repair, with 5 router markers and 4 antenna violations. The
GDS took 88 s to merge, seal and fill. The whole sign-off run took 2,070 s
with 8 threads (build/signoff/aukiview) and ended SIGNOFF FAIL with 14
checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - slack, electrical, corners, parasitics, constrained, exceptions
     - Pass: func slow setup +0.116 ns, fast hold +0.039 ns; shift setup 0
       at a lockup latch
     -
   * - bench, coverage, mutants, design, size, placement, goals
     - Pass
     -
   * - antenna
     - 4 nets into TRB2's address and control pins
     - A buffer and a diode beside the halo for each (run 017)
   * - structure
     - 7 lockup latches not listed
     - Listed under [[allow]]
   * - crossings
     - 276 unlisted crossings in func, 2,177 in shift
     - Listed: TRIGGER and the request toggle as synchronizers, the held
       SPI words as qualified, the read word and the resets with reasons
   * - gatesim, power, ir
     - The bench did not build: the analog pad's Liberty gives its pad pin
       itself as function, which became a wire driving itself
     - The pads' Liberty is read from a copy without that function
   * - equiv, rtl
     - 2,424 registers' next states differ: the scan muxes
     - Scan listed under [[inserted]], SCAN_EN held at 0
   * - clocks
     - Shift port skew 1.43 ns against 1.2: the SPI registers behind the
       test mux came 1.4 ns after the mean
     - The test muxes take CLK from the nearest SRAM tap (run 017)
   * - sdc
     - The pads' budgets counted from the mean arrival, where sign-off
       counts them from the clock pin
     - Plain clock-relative delays at the SPI and shift ports
   * - grid
     - AVDD, AVSS and VRST had no feed points
     - The straps' tops at the analog pads are their sources
   * - macros
     - The bond pad's entry asked for a Liberty view and a model
     - The pads' and bond pad's LEF and GDS joined under the corner
       cell's entry
   * - routing
     - 2 Metal2 spacings at model SRAM pins; 33 port pins on TopMetal2
     - Port pins on the bond pads' Metal5; the spacings stay open
   * - lvs
     - 1 short, between two nets at (1645, 478)
     - Fill squares on wires; the fill now drops squares near drawn metal
   * - drc
     - Density windows and global density under the minimum, over the
       black-box pixel array and the unfilled partition; 2 M2.b at SRAM
       pins; 38 Metal3 and Metal4 fill spacings
     - Fill outside the black box's outline and off drawn metal; density
       and M2.b stay open
   * - levels
     - The partition's run predates the chip's RTL changes (its bench is
       the chip bench)
     - The partition's sign-off run again
   * - record
     - No row in runs/signoff.csv
     - A recorded run

The project's own checks on this layout: utilization 44.6%, sensor
supplies, four-state, scan shift (2 chains of 3,614 and 3,611 flops),
macro interface and flat timing pass; halo fails only in the GDS, on fill
over the pixels and on the sensor via stacks in the top halo; clock fails
at 3.519 ns insertion and 1.113 ns skew, set by the DOUT registers behind
the divider on the nearest SRAM tap.
