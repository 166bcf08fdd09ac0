003: partition placed with 12-bit PEs
=====================================

The core was sized again from the 12-bit synthesis: 160 sites by 12 rows a
PE, 1,228.80 x 725.76 um in all, with each PE's 15 registers held to a band
of 5 rows in its grid cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 bits (001)
     - 12 bits
   * - Cells placed
     - 38,564
     - 32,281
   * - Cells without buffers
     - 33,461
     - 27,988
   * - Flip-flops (scan)
     - 5,814
     - 4,790
   * - Clock gates
     - 288
     - 224
   * - Cell area (um2)
     - 667,868
     - 556,070
   * - Core area (um2)
     - 1,098,975
     - 891,814
   * - Utilization
     - 60.8%
     - 62.4%
   * - WNS, TNS (ns)
     - +1.034, 0
     - +0.982, 0
   * - Global-route overflow
     - 9
     - 35

Both scan chains hold 2,395 flops. The synthesized netlist is proved equal to
the RTL (scan enable held at 0), and the placement passes the flow's checks
in both modes. Hold was not analysed at this stage, and the overflow of 35
is to be looked at before detailed routing.
