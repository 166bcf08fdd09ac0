032: release 1.4, a load beside a skipped masked write of the same bit
======================================================================

Release 1.4 mends one defect of release 1.3's partition RTL (the design
review, R47) and lays both levels out again. This run is ``make signoff
SIGNOFF_FLAGS=--record PE_ARRAY_SIGNOFF_FLAGS=--record`` from an empty
build folder on a clean clone of commit 37bc9d0: both levels through the
flow to GDS, the partition's and the chip's whole sign-off runs, and the
project's ten checks. The trials below were run in the working tree and in
scratch clones on the way; the partition's stages came out of the clean
run as they had in the working tree (the flow's routed slow setup +0.350
ns, Metal3 35.08% by the kit's deck).

The defect
----------

Release 1.3 cleared the write-select bit out of every column's load bits,
and each PE stored its write bit at the write address: the result where the
write is done, and the old bit where a masked write is skipped. A load row
write that covered the same bit at that edge was then lost in the PEs
whose M is 0, against the plan (Unit interfaces, pe_array: a bit that a
load covers takes the load's bit, and the instruction's write wins only
where it writes; Processing element: a masked write is skipped where M is
0). The chip's loader never lands a load beside an instruction write, so
the chip's programs were not affected.

The mend. A one-hot register of the write address's offset in the load's
byte (``write_offset``), set a cycle ahead from the write address and the
load's fields, gives each column its load bit at the write address by an
AND-OR over its own byte. The row copy marks a masked write beside a load
of its row that covers the write address by setting both of its write
flags, a pair that no instruction gives. Each PE's write takes the result
where its write is done, and otherwise the column's load bit where the
mark is set, or the old bit.

The tests. The unit bench's ``masked_load_beside_write`` sets M to 1 in
columns 0 to 7 from a plane load of bit 10, then lands a masked memory
write of bit 2 beside a load of row 5 that covers bit 2: byte mode at base
0 and plane mode at base 2, writing 0 over a loaded 1 and 1 over a loaded
0, and, as a control, a plane load of bit 1 beside a masked write of 0 at
bit 2 that holds 1, and then the first landing once in each of the 16
rows. On release 1.3's RTL it fails at depths 12 and 20 with 48 errors
each, in Verilator and in the four-state simulator::

    ERROR cycle 3720 (..., byte load of 1 beside a masked write of 0, count of bit 2 in row 5):
      column counts seen/expected c8=0/1 c9=0/1 c10=0/1 c11=0/1 c12=0/1 c13=0/1 c14=0/1 c15=0/1

and it passes on release 1.4's. The gating bench gains a third random
phase in which a load may follow any instruction, with a reference in
which the instruction's memory write wins where both hit one bit; the two
phases before it draw the stimulus they drew before. It fails on release
1.3's RTL with seeds 1 to 3 (5, 10 and 10 count errors, all in the new
phase) and passes on release 1.4's.

A trial form of the mend that took the row's mark from the load's offset
without the plane mode's cover passed the unit bench as it then stood. A
scratch copy of the gating bench with loads beside any write found it (10
count errors with seed 1, in Verilator and in the four-state simulator),
and the committed phase fails on it with seeds 2 and 3 (10 errors each;
seed 1 passes). The unit bench's control case
then held 0 at bit 2, where that trial stored the load's 0; it now holds 1,
and the bench fails on that trial at both depths (4 errors each).

Layout trials
-------------

The partition's global routing stops on any edge over its adjusted
capacity. Each form was synthesized and routed in under a minute a trial;
the placement density is the global placer's target.

.. list-table::
   :header-rows: 1

   * - Form
     - Synthesis: cells, slack by its estimate
     - Density
     - Global routing
   * - Release 1.3
     - 29,886, +0.03 ns
     - 0.62
     - 0 over; demand 413,933; 13.9% of the area above what detailed routing fills
   * - Column bit by an AND-OR of the shifted load bits and the write select; a row-wide selection net in each row
     - 33,174, +0.002 ns
     - 0.62
     - 7 tracks over
   * - Registered offset; the row-wide net kept
     - 30,302, +0.05 ns
     - 0.62
     - 6 tracks over
   * - Mark in the row copy's write flags; the result through two selections
     - 31,197, +0.18 ns
     - 0.62
     - 3 over; demand 424,503, 25.1% above
   * - Mark in the write flags; the result through one selection (taken)
     - 30,482, +0.49 ns
     - 0.62
     - 1 over; demand 420,904
   * - The same
     - 30,482
     - 0.60
     - 0 over, then 1 over after the repair at global routing
   * - The same, the middle strip capped at 60% in place of 65%
     - 30,482
     - 0.60
     - 1 over
   * - The same
     - 30,482
     - 0.56
     - 8 over; 35.0% above
   * - The same (taken)
     - 30,482
     - 0.58
     - 0 over after the repair; demand 416,310, 17.1% above; 0 router markers; routed slow setup +0.350 ns by the flow

Metal3's routing reserve at 0.11 routed as at 0.10, at 0.12 ran 1 track
over, and at 0.13 routed but left Metal3's fill where it was.

The first clean attempt of this run, at commit 9203634, ended the
partition's sign-off with drc failing on rule M3.j alone: Metal3 held
34.97% of the die with its fill, against the kit's 35% (28 checks passed;
the chip's part was stopped by hand). The fill was cut on a lattice from
the die's origin, 5 um pieces 0.42 um apart, and each strip between two
horizontal wires lost a cut wherever a lattice line crossed it. Trying the
lattice at four phases gained 0.01 point. The fill now keeps a piece of the
open area whole where it fits within 5 um, and cuts a strip narrower than
that across into equal lengths from its own ends; wider pieces stay on the
lattice. Metal3 then holds 35.08% (Metal1 47.3%, Metal2 38.8%, Metal4
44.3%, Metal5 37.2%). The fill script stops on a piece over 5 um across: a
copy that cut 5.1 um pieces stopped on Metal1.

Sign-off
--------

The run took 3,407 s: the partition's sign-off 801 s, the chip's layout
and sign-off 2,256 s, and the project's checks 350 s::

    SIGNOFF PASS pe_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN aukiview (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
    FAIL check_utilization: 51.3%, more than 1.0 points from the 50% target
    PASS check_clock: insertion 3.435 ns and skew 0.461 ns within the limits

Nine of the project's ten checks pass. The utilization check counts the
partition by its cells, which grew from 610,571 to 624,970 um2: synthesis
gave 485,693 um2 against 477,677, and the repairs at the placement density
of 0.58 placed 517 more sg13g2_buf_8 (and fewer of the other sizes), 12,316
um2 more of logic and buffers in all. The chip's drc fails only on the
kit's density rules over the black-box pixel array (signoff/pending), and
its global routing ends with one congested tile after the repair, by the
partition's south-west corner, one track over with free tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031, release 1.3
     - Run 032, release 1.4
   * - Sign-off, partition and chip
     - PASS (27); OPEN (29, drc density)
     - PASS (27); OPEN (29, drc density)
   * - Project's checks
     - 10 of 10
     - 9 of 10 (utilization)
   * - Partition setup slow, hold fast (ns)
     - +0.445, +0.073
     - +0.367, +0.069
   * - Chip setup, hold fast both modes; flat hold (ns)
     - 0 (latches), +0.095 and +0.095; +0.073
     - 0 (latches), +0.094 and +0.094; +0.069
   * - Cells after synthesis, chip and partition
     - 8,791 and 29,886
     - 8,775 and 30,482
   * - Cell area, top and partition (um2)
     - 295,043 and 610,571
     - 297,449 and 624,970
   * - Utilization (own check), partition
     - 50.3%, 74.7%
     - 51.3%, 76.4%
   * - Clock insertion and skew (ns)
     - 3.370 and 0.481
     - 3.435 and 0.461
   * - IR drop: chip VDD, VSS; partition VDD, VSS (%)
     - 1.14, 1.11; 0.065, 0.057
     - 1.18, 1.13; 0.057, 0.057
   * - Power on the workload, chip and partition (mW)
     - 48.08 and 5.63
     - 47.99 and 5.64
   * - Partition Metal3 after fill
     - 35.2%
     - 35.08%
   * - Global-route overflow, chip and partition
     - 4 tiles and 0
     - 1 tile and 0
   * - Scan chains (flops)
     - 3,628 and 3,626
     - 3,632 and 3,630
   * - Chip coverage, lines and branches
     - 100% and 100%
     - 99.8% and 99.6%
   * - Mutants, chip (all, control); partition
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20

The chip's control survivor holds row 15's mark of a masked write beside
a load at 0 (``'write_masked & write_offset_covered'`` stuck at 0), which
undoes the mend in that row. The chip's loader never lands a load beside
an instruction write, so at the chip it is equivalent; the same lines are
the chip's uncovered lines and branches. The gating bench's third phase
missed it with seeds 1 to 3, so the unit bench gained, after this run, the
masked landing once in every row; on a copy of the RTL with the mutant it
fails at depths 12 and 20::

    ERROR cycle 4880 (M in columns 0 to 7, byte load of 1 beside a masked write of 0 in row 15, count of bit 2):
      column counts seen/expected c8=0/1 c9=0/1 c10=0/1 c11=0/1 c12=0/1 c13=0/1 c14=0/1 c15=0/1

``signoff run signoff/aukiview.toml --release`` on the same build (2,727 s,
8 threads) ended SIGNOFF FAIL with drc failing on the density rules over
the black box, which the release bars allow no open item for::

    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL aukiview (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The stricter copy of the kit's antenna deck ran on this GDS and reports
nothing. It was not seen to fail on a bad input.

What failed or was not checked
------------------------------

- The project's utilization check fails at 51.3% (signoff/pending).
- The chip's global-route overflow of one tile, and the density rules
  over the black box, stay open (README, Open).
- The sequential equivalence of release 1.3's RTL against release 1.4's
  was not run; the mend changes the row copies' write flags, a new offset
  register and the PE's write bit, covered by the unit bench and the
  gating bench.
- The gating bench's third phase did not catch the row-15 mutant with
  seeds 1 to 3: random loads hit a given row's masked landing rarely.
- The static-timer reading of the top's clock-gate enables (run 031) was
  not repeated; sign-off's slack checks passed at both levels.
