031: release 1.3, the ring's write order, the PE load merge and the port's beat reset
=====================================================================================

Release 1.3 mends three defects of release 1.2's RTL (the design review,
R44 to R46) and lays both levels out again. This run is ``make signoff
SIGNOFF_FLAGS=--record PE_ARRAY_SIGNOFF_FLAGS=--record`` from an empty
build folder on a clean clone of commit 3ee62d8: both levels through the
flow to GDS, the partition's and the chip's whole sign-off runs, and the
project's ten checks. The trials below were run in the working tree on the
way; each stage reruns only when its inputs change, and the clean run came
out bit for bit as the working tree had (DEF sha256 c36d427f7def at the
chip and 8d8261ca3100 in the partition, GDS 90a4667ea2ea).

The defects
-----------

The results ring. ``moment_acc`` wrote each record into slot tile mod 32,
and ``dout_port`` read the slots in order, one a record written. With the
sequencer stopped in tile 3 before its record and started again, the port
sent slot 3, never written, at tile 4's record operation, and every later
record one record operation late. ``moment_acc`` now writes each record
into the slot of a counter of its own, which steps after word 7 and which
RST_N and the soft reset clear with the port's read counter. The chip
bench's ``ring_stop`` (run after ``dout_reset`` in one simulation, since
sign-off takes 12 bench runs at most) fails on release 1.2's RTL and
passes now::

    ERROR ring_stop: no record of tile 4 within 100 cycles of its record instruction
    ring_stop: record of tile 4 came 1636.5 cycles after its record instruction at the latest
    ...
    ring_stop: record of tile 4 ended 52.5 cycles after its record instruction at the latest

The PE load merge. Each memory bit stored the load's bit ORed with the
instruction's write bit, so an instruction and a load row write landing at
one edge put the instruction's result into the loaded bits, and the load's
bits into the write bit of every other row. A one-hot register of the
write address now clears the write bit out of each column's load bits, and
the write bit alone takes the instruction's write, which wins where both
hit one bit. The unit bench's ``load_beside_write`` fails at depths 12 and
20 on release 1.2's RTL (bits 0 to 7 of row 5 read 1 in every column) and
passes now.

The port's reset. The beat registers took RST_N's asynchronous clear while
``clk_div2`` still samples them for up to two edges after RST_N falls. They
now clear from the port's synchronizer (``port_enable``), from the third
edge on. No zero-delay simulation can show the defect, so the new own
check ``check_port_reset`` reads the design flat and fails if any register
in the data cone of the DOUT and DOUT_VALID registers has a clear that
RST_N reaches. It failed on release 1.2's RTL (``beat_data``,
``beat_valid``) and on a copy of the routed netlist with one beat
register's reset moved onto an RST_N net, and passes on release 1.3's RTL
and routed netlist (17 registers behind the pads, 17 feeding them, none
cleared by RST_N). The bench's DOUT monitor in RST_N low had required the
clear at once that only an asynchronous path gives; it now holds the port
to the interface specification's Resets table (beats until the
synchronizer has taken RST_N, 2 cycles; 0 within 3 cycles, was 5).

The partition's layout
----------------------

A select for each row (the load's cover gated by the row) routed 320
row-wide nets and ran the partition's global routes over by 1,686 tracks.
One write select register for the whole array, with the load winning
through a merge in each PE, still ran over by 228 (181 in an OR form), and
synthesized to 3,587 cells more than release 1.2. With the instruction
winning there is no per-PE merge, and the memory gates now open from the
same register, which takes out the rows' 320 address compares. Judged at
global routing:

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells, area after synthesis (um2)
     - Demand
     - Reserves, Metal3 and Metal5
     - Overflow (tracks)
     - Metal3 after fill
   * - Release 1.2
     - 29,467, 467,661
     - 399,340
     - 0.08, 0.10
     - 0
     - 35.06% (run 030)
   * - Cover for each row, load wins
     - 30,674, 487,928
     - 446,390
     - 0.08, 0.10
     - 1,686
     - not routed
   * - One select, load wins by a merge in each PE
     - 33,054, 498,715
     - 428,967
     - 0.08, 0.10
     - 181 (0.05 on both: 15; and a 3-column middle strip: 2)
     - not routed
   * - One select, instruction wins
     - 29,936, 479,515
     - 424,939
     - 0.08, 0.10
     - 26 (3-column strip: 15)
     - not routed
   * - The same
     - 29,936, 479,515
     - 
     - 0.06, 0.06
     - 0, 0 router markers
     - 34.5%
   * - Gates opened by the select, taken
     - 29,886, 477,677
     - 
     - 0.10, 0.04
     - 0, 0 router markers
     - 35.2% (30.4% drawn)
   * - The same
     - 29,886, 477,677
     - 
     - 0.12, 0.02
     - 0, 0 router markers
     - 34.5%

Each Metal3 wire takes its width and twice the fill's 0.42 um clearance
from the open room, so fewer Metal3 wires leave more fill, but the figure
moves by tenths of a point from one routing to the next. The project's
utilization check read 51.1% against 50% and a tolerance of 1.0 point
with the first form that routed, and 50.3% with the one taken.

Sign-off
--------

The run took 3,101 s: the partition's sign-off 759 s, the chip's layout
and sign-off 2,062 s, and the project's checks 279 s::

    SIGNOFF PASS pe_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN aukiview (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
    PASS check_clock: insertion 3.370 ns and skew 0.481 ns within the limits
    PASS check_utilization: 50.3%, within 1.0 points of the 50% target
    PASS check_port_reset: no register that RST_N clears asynchronously feeds DOUT,DOUT_VALID

All ten of the project's checks pass, and the chip's drc fails only on the
kit's density rules over the black-box pixel array (signoff/pending). The
clock check, open in run 030 at 3.566 ns, now reads 3.370 ns: its latest
register is ``u_moment_acc.m01[21]``, and ``issued_tile``, the latest in
run 030, no longer drives the ring's address. The chip's global routing
ends with four congested tiles after its repair, each one track over the
adjusted capacity with free tracks, at corners of the partition and of
three SRAMs (the first global route had two), where run 030 had one and
the trial on the partition before the last one had none; the detailed
router leaves no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030, release 1.2
     - Run 031, release 1.3
   * - Sign-off, partition and chip
     - PASS (27); OPEN (29, drc density)
     - PASS (27); OPEN (29, drc density)
   * - Project's checks
     - 8 of 9 (clock insertion)
     - 10 of 10
   * - Partition setup slow, hold fast (ns)
     - +0.585, +0.075
     - +0.445, +0.073
   * - Chip setup, hold fast both modes; flat hold (ns)
     - 0 (latches), +0.102 and +0.082; +0.018
     - 0 (latches), +0.095 and +0.095; +0.073
   * - Top gate enables, worst setup at slow (ns)
     - +0.634 (flow's extraction)
     - +0.086 (sign-off's extraction, no OCV)
   * - Cells after synthesis, chip and partition
     - 8,835 and 29,467
     - 8,791 and 29,886
   * - Cell area, top and partition (um2)
     - 300,506 and 604,690
     - 295,043 and 610,571
   * - Utilization (own check), partition
     - 50.3%, 74.0%
     - 50.3%, 74.7%
   * - Clock insertion and skew (ns)
     - 3.566 and 0.524
     - 3.370 and 0.481
   * - IR drop: chip VDD, VSS; partition VDD, VSS (%)
     - 1.01, 1.14; 0.055, 0.054
     - 1.14, 1.11; 0.065, 0.057
   * - Power on the workload, chip and partition (mW)
     - 48.14 and 5.78
     - 48.08 and 5.63
   * - Partition Metal3 after fill
     - 35.06%
     - 35.2%
   * - Global-route overflow, chip and partition
     - 1 tile and 0
     - 4 tiles and 0
   * - Mutants, chip (all, control); partition
     - 28 of 30, 20 of 20; 30 of 30, 20 of 20
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20

The control survivor held row 11's memory gate for bit 11 open
(``'load_here & load_cover[a]'`` stuck at 1), which clears that bit of the
row on every edge that writes nothing into it. The bench's programs keep
nothing in the top bit of the depth-12 array, so the chip bench gained
``top_bit`` after this run: the moments program with its binarized plane
moved into bit 11. On a copy of the RTL with the mutant it fails::

    ERROR tile 1 frame 0 word 1: received 00004d80000006d0, expected 00004d8000000780

The stricter copy of the kit's antenna deck ran on this GDS in 15 minutes
and reports nothing. It was not seen to fail on a bad input.

``signoff run signoff/aukiview.toml --release`` on the same build, at
commit e6c720f with the ``top_bit`` run (2,077 s), caught 20 of 20 control
mutants and ended SIGNOFF FAIL, with drc failing on the density rules over
the black box, which the release bars allow no open item for::

    PASS  mutants      2 of 2 items passed, 916 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL aukiview (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

What failed or was not checked
------------------------------

- The chip's global-route overflow of four tiles, and the density rules
  over the black box, stay open (README, Open).
- The sequential equivalence of release 1.2's RTL against release 1.3's
  was not run; the three mends change the ring's address, the PE memory
  bits' data and the beat registers' reset, each covered by its test.
- The trigger and FRAME_START delays, the frame spacing and the DOUT_CLK
  figures newly in the interface specification come from zero-delay RTL
  simulations outside the bench; the minimum SCLK and SPI_CS_N times come
  from the SPI clock's constraint.
- ``check_port_reset`` judges the registers one stage ahead of DOUT's.
  Behind them, the port's buffer count and the soft reset's flags still
  take RST_N at once, so RST_N falling inside the setup window of the edge
  that loads a word's first beat can leave that beat partly loaded. It is
  then the last beat that ``clk_div2`` takes, and a word's first beat is at
  most the 29th of a record, so the cut record never shows 32 beats. The
  other beats, the 32nd among them, come from registers that RST_N does
  not clear. This was reasoned, not simulated.
