030: release 1.2, clock gating at both levels and spare cells
=============================================================

Release 1.2 gates the registers of both levels through the ``clock_gate``
wrapper, with SCAN_EN on every gate's test enable, and places 119 spare
cells in the top's rows (the design plan, Clock gating and Spare cells).
This run is ``make signoff SIGNOFF_FLAGS=--record
PE_ARRAY_SIGNOFF_FLAGS=--record`` from an empty build folder on a clean
clone of commit 4605e35: both levels through the flow to GDS, the
partition's and the chip's whole sign-off runs, and the project's own
checks. The partition and the chip came out bit for bit as in the working
tree (DEF sha256 ab5ffbc1f1b9 and 734ba206867c).

Trials on the way
-----------------

The first routed trial of the gated top read well in the flow and failed
at sign-off in three ways, each traced to the flow:

- Hold at the fast corner missed by 2 ps from ``u_sequencer.frame[3]`` to
  ``u_moment_acc.issued_frame[3]``, a path from the left trunk to the south
  one that the flow timed at +0.26 ns. The platform's RC file leaves 2 ohm a
  via in the database and the final extraction read it, where the kit has
  20 ohm: the trunk's far end came 0.44 ns from the root at the fast corner
  against sign-off's 0.82 ns. The extraction now sets the technology LEF's
  cut resistances first, and the final repair closes the path.
- Power and IR drop stopped on the gate-level netlist, where each spare
  group's tie net took its tie cell's name.
- A buf_1 of the SCAN_EN tree drove 303 fF against 300 fF in the shift
  mode, which the final stage never times; the shift-mode stage now
  repairs load and slew too.

With the kit's via resistance in the extraction, the clock check read
3.624 ns of insertion. The DOUT registers were the latest: the divided
clock's register drove its data buffer 750 um away, where legalization had
taken it out of the divider's region (0.19 pF on the register). Held in the
region, the DOUT registers came 0.3 to 0.4 ns ahead of the mean instead,
which the balance now delays to the mean (five buffers, 3.161 ns at the
tree stage against a mean of 3.164 ns). The extraction also took away the
0.28 ns by which the flow had read the trunk faster than sign-off (run 025),
so the partition's scan inputs keep 0.15 ns of hold instead of 0.40 ns and
give back a delay cell above that. Flat timing had failed SCAN_IN[1]'s
functional setup into the partition by 0.048 ns behind seven delay cells.

The gated partition (run 029) routed only with its row-wide gates held in
the middle strip. Its router then ran Metal4 along the south edge from the
``sum_count`` pins, which the abstract shows as obstructions, and the top's
wires to six pins broke spacing against them. The partition now obstructs
its pin strip during detailed routing but for a lane at each pin, and the
top routes with no marker. Its fill first came to 34.9% of Metal3 against
the kit's 35%, then to 35.01% with pieces up to the kit's 5 um, and then
failed the 5 nm grid on 2,852 pieces that had been cut back by the faults'
own outlines. The cuts are now grid-snapped boxes and the script stops on
any fill off the grid: Metal3 holds 35.06%.

Global routing of the chip ends with one congested tile (usage one over
the adjusted capacity at the west channel's south mouth, with free tracks);
a trial that freed Metal2's reserve there moved the overflow to twelve
tiles below it. The route stage now goes on from it, the detailed router
leaves no marker, and the overflow stays open.

Results
-------

The partition's whole run ended SIGNOFF PASS with 27 checks in 745 s, and
the chip's SIGNOFF OPEN with 29 checks in 2,165 s, drc open on its pending
rows alone::

    SIGNOFF PASS pe_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN aukiview (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The project's checks (``make signoff-checks``) then passed but for the
clock check::

    FAIL check_clock: insertion over the limit
    clock: worst insertion 3.566 ns, limit 3.500 ns
    clock: skew 0.524 ns, limit 0.600 ns

Both runs renewed runs/signoff.csv (``--record``). Before and after, with
release 1.1 from run 028 (chip) and run 027 (partition):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the workload, typical corner (mW)
     - 65.59
     - 48.14 (goal 56.0)
   * - Top's cells: clock network, registers, logic (mW)
     - 7.33, 12.91, 2.12 (22.35)
     - 5.66, 5.41, 2.14 (13.21)
   * - Partition: clock network, registers, logic (mW)
     - 5.61, 7.75, 0.73 (14.10)
     - 3.11, 1.93, 0.74 (5.78)
   * - Pixel array, pads, SRAMs (mW)
     - 14.4, 11.8, 2.9
     - 14.4, 11.8, 2.9
   * - Registers gated, clock gates added
     - none at the top; the partition's memory, mask and carry gates
     - top 1,402 behind 65 gates; partition 1,024 more behind 48 gates (272 in all)
   * - Spare cells
     - none
     - 119 in 17 groups, with 34 ties
   * - Cells after synthesis, chip and partition
     - 11,357 and 29,354
     - 8,835 and 29,467
   * - Cell area, top and partition (um2)
     - 295,381 and 605,073
     - 300,506 and 604,690
   * - Chip setup, slow, both modes (ns)
     - 0 (latches)
     - 0 (latches)
   * - Chip hold, fast, func and shift (ns)
     - +0.076 and +0.076
     - +0.102 and +0.082
   * - Partition setup slow, hold fast (ns)
     - +0.519 and +0.066
     - +0.585 and +0.075
   * - Flat hold, fast (ns)
     - +0.066
     - +0.018
   * - Clock insertion and skew (ns)
     - 3.357 and 0.477
     - 3.566 and 0.524
   * - IR drop: chip VDD, VSS; partition VDD, VSS (%)
     - 1.16, 1.26; 0.062, 0.055
     - 1.01, 1.14; 0.055, 0.054
   * - Utilization (own check), partition
     - 50.0%, 74.0%
     - 50.3%, 74.0%
   * - Global-route overflow, chip and partition
     - 0 and 0
     - 1 tile and 0
   * - Mutants, chip (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

The top's gates' enables keep +0.634 ns of setup at worst at the slow
corner on the flow's extraction (``u_moment_acc.u_best_gate``, through the
16-bit compare), and the partition's new gates +2.52 ns (run 029).
``python3 scripts/spare_list.py build/aukiview/final/aukiview.def`` lists
the 153 spare and tie cells with their places::

    spare_00_a21oi       sg13g2_a21oi_1       0    906.72    408.24
    spare_00_flop        sg13g2_dfrbp_1       0    896.64    412.02
    spares: 153 cells in 17 groups, of 70677 components

The picture in the README (doc/images/aukiview_route.png) is this layout.

``signoff run signoff/aukiview.toml --release`` on the same build (2,092 s)
ended SIGNOFF FAIL, with drc failing on the density rules over the black
box, which the release bars allow no open item for::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL aukiview (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Not run or open
---------------

- The flat clock insertion is 3.566 ns against 3.5 ns (signoff/pending),
  at ``u_moment_acc.issued_tile[1]``, whose clock passes the south tap's
  tree, ``u_issued_gate`` and three buffer levels behind it. The mean
  register arrival is 3.213 ns and the gated leaves reach up to 0.35 ns
  past it: the two-pass tree reaches the gates early, but not by the whole
  depth of their own trees. Skew is 0.524 ns. By the static timer on this
  layout (slow corner, the flow's extraction), ``u_issued_gate``'s 15
  registers, spread along the accumulator strip, come 0.92 ns after the
  gate's clock pin behind three buffer levels, and gates of 4 to 8
  registers add 0.38 ns behind a late tap. Placing each gated group
  together, or letting a gate of eight registers or fewer drive them
  directly, are the next things to try; neither was run.
- One congested global-routing tile, as above.
- The sequential equivalence of release 1.1's RTL against release 1.2's
  (review R42) and the invariant assertions in the chip bench, which is
  locked, were not run. The partition's gating bench asserts its gates'
  invariants.
- The stricter copy of the kit's antenna deck was not run on this GDS.
