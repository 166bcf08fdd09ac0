002: memory depth from the cell count
=====================================

The whole chip came to about 47,400 cells at its first synthesis with 16
memory bits a PE: 35,361 in the partition and about 12,000 at the top. The
partition was synthesized again at the ends of the accepted range with the
same script and constraints (slow corner, registers kept, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Memory bits
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ns)
   * - 12
     - 29,354
     - 4,790
     - 464,869
     - +0.80
   * - 16
     - 35,361
     - 5,814
     - 560,318
     - +0.78
   * - 20
     - 40,769
     - 6,838
     - 654,332
     - -0.09

With the top at about 12,000 cells, 12 bits gives the chip about 41,000
cells, the nearest of the range to the planned 30,000, so ``MEM_DEPTH`` was
set to 12. At 12 bits the tile program matches two models a tile in plane
mode (the plan's "Models matched per tile" table). A PE is about 100 cells,
not the plan's estimate of about 80, because each PE has three memory read
ports (A, B and the old bit for masked writes) and merges load and write
data into every memory bit.
