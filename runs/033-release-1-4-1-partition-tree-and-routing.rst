033: release 1.4.1, the partition's clock tree, gate slots and routing reserves
===============================================================================

Release 1.4's mend of the partition (run 032) grew its cells from 610,571
to 624,970 um2, and the project's utilization check read 51.3% against 50%
and its tolerance of 1.0 point. Release 1.4.1 keeps release 1.4's RTL and
lays the partition out again with three changes to its flow, and the chip
with the partition's new views. This run is ``make signoff
SIGNOFF_FLAGS=--record PE_ARRAY_SIGNOFF_FLAGS=--record`` from an empty
build folder on a clean clone of commit 26ad7da: both levels through the
flow to GDS, the partition's and the chip's whole sign-off runs, and the
project's ten checks. The trials below ran in scratch clones on the way,
each from its own build folder, with the flow's own extraction; their
results repeat exactly from the same inputs.

Where the area went
-------------------

The routed partition of run 032, rebuilt from commit 996e585, holds
624,970 um2 of cells: 555,763 um2 after the scan flops are swapped in,
580,093 um2 placed and repaired, 621,710 um2 after the clock tree and its
repairs, and 624,970 um2 routed. The tree stage adds 41,617 um2. With the
builder's own slew aim of 83.6 ps at the registers, each gated branch (16
registers spread across the row, 76.8 um apart) took leaves of about four
registers: 1,509 clock buffers, 1,137 of them leaves, 1,128 sg13g2_buf_8
and 363 sg13g2_buf_16 in the stage's cells. Release 1.3's RTL through the
same flow (density 0.62) built 1,284 buffers and reached 102 ps at the
registers, and routed 610,571 um2, as run 031 did.

A smaller form of the mend was tried in synthesis alone: the old bit's
read of each PE taking the column's load bit at a thirteenth address,
which the row copy points to, in place of the PE's own selection. It gave
484,859 um2 against 485,693 (slack by synthesis's estimate +0.13 ns
against +0.49), and at address 31 in place of 12, 501,145 um2. It was not
taken.

Trials
------

Each trial ran the partition from synthesis to its routed database; the
global routing stops on any gcell edge over its adjusted capacity. Cell
areas are the routed database's standard cells, fillers and decaps left
out, as the utilization check counts them. The chip columns come from
the chip's flow to its final stage with the trial's views, the project's
utilization check, and its clock check on the flows' extraction (run 032's
layout reads 3.489 ns there, and 3.435 ns on sign-off's extraction).

.. list-table::
   :header-rows: 1

   * - Slew aim; slots; reserves M3/M5
     - Tree: buffers, slew at the registers
     - Global routing
     - Partition cells (um2); Metal3 with fill
     - Chip: top cells (um2), utilization, insertion
   * - Builder's own (83.6 ps); as before; 0.10/0.04 (run 032)
     - 1,509, 85.6 ps
     - 0 over
     - 624,970; 35.1%
     - 297,449, 51.3%, 3.489 ns
   * - The same at density 0.62
     - 1,482, 85.7 ps
     - 1 over
     - --
     - --
   * - 0.10 ns; as before
     - 1,276, 101.8 ps
     - 1 over, Metal5, gcell (554.4, 496.8)
     - --
     - --
   * - 0.11 ns; as before
     - 1,462, 113.6 ps
     - 0 over
     - 616,831
     - not run
   * - 0.12 ns; as before
     - 1,421, 122.8 ps
     - 9 over, Metal3 and Metal5, all at x = 554 to 562 um
     - --
     - --
   * - 0.12 ns; as before; Metal5 0.02
     - 1,421
     - 9 over
     - --
     - --
   * - 0.12 ns; as before; density 0.60
     - 1,412
     - 23 over
     - --
     - --
   * - 0.12 ns; clear of the straps
     - 1,388, 122.6 ps
     - 0 over
     - 611,738
     - 301,796, 50.8%, 3.585 ns (fails)
   * - 0.11 ns; clear of the straps
     - 1,414, 113.2 ps
     - 0 over
     - 614,989
     - 299,463, 50.8%, 3.553 ns (fails)
   * - 0.10 ns; clear of the straps; 0.10/0.04
     - 1,441, 102.7 ps
     - 0 over
     - 617,413; 34.8%
     - 295,021, 50.7%, 3.499 ns
   * - The same, Metal3 0.06
     - 1,441
     - 0 over
     - 35.0%
     - not run
   * - The same, Metal3 0.08
     - 1,441
     - 0 over
     - 34.4%
     - not run
   * - The same, Metal3 0.11
     - 1,441
     - 0 over
     - 34.8%
     - not run
   * - The same, Metal3 0.12
     - 1,441
     - 0 over
     - 35.4%
     - 50.9%, 3.742 ns (fails)
   * - The same, Metal5 0.06 (taken)
     - 1,441
     - 0 over
     - 617,482; 35.2%
     - 298,893, 50.9%, 3.415 ns

The overflow at a slew aim of 0.10 and 0.12 ns lay in one column of gcells,
x = 554.4 to 561.6 um, beside the VSS strap of TopMetal1 at 560.02 to 562.22
um, whose via stacks join every Metal1 rail under it through Metal2 to
Metal5. The placement had put the row-wide clock gates of one slot of the
middle strip (x = 557 to 568 um) under it, and the gated clock nets that
leave them crossed those gcells (the congestion report names them). The
slots now keep half a gate width clear of every TopMetal1 strap: 7 slots
are clear, against 11 before, and no trial with them ran over.

The chip's clock insertion follows the partition's clock latency. The
top's west tap feeds the partition's clock pin, the pixel array's and
about 940 of the top's registers; the tree builder reaches the partition's
pin ahead by the latency that its view gives (1.32 to 1.37 ns at the slow
corner), so the west tap's registers come up to 1.75 to 1.86 ns behind the
tap, and the other taps are delayed to the west tap's mean arrival (3.124
ns in run 032's layout, 3.129 to 3.258 ns in the trials). Once routed and
extracted, the latest register comes 0.29 to 0.48 ns after that mean. The
top's own synthesis and placement move the west tap's mean by 0.11 ns
between trials whose partition views differ by 10 ps, so the insertion's
margin is set largely by the top, and no trial changed the top's flow.

The first clean attempt of this run, at commit d1c2c2b (the tree and the
slots, reserves 0.10/0.04), ended the partition's drc on rule M3.j alone:
Metal3 held 34.8% of the die with its fill (drawn 29.0%, fill 5.8%;
run 032's layout drew 30.0% and filled 5.1%). The fill takes 89% of
Metal3's open area after the clearances (6.52% of the die), and cutting
its wide pieces from their own edges in place of the lattice gained 0.02
point. The reserves set how much of the horizontal routing Metal3 carries
and what room its fill keeps; the rows of the table above with the tree
and the slots were routed and filled for this, and the chip was laid out
for the two that held 35% with some margin. That attempt
ended after the partition's drc. A first run of commit 26ad7da stopped when
the machine restarted during the chip's drc; this run repeats it from an
empty build folder.

Sign-off
--------

``make signoff`` took about 71 minutes with the default threads. The
partition's figures equal those of the trial of the same inputs.

Partition (signoff/pe_array.toml, 932 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 180 s
    PASS  lvs          9 of 9 items passed, 429 s
    PASS  routing      6 of 6 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  drc          3 of 3 items passed, 926 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared

27 checks passed. Setup +0.310 ns at the slow corner, hold +0.050 ns at the
fast corner; power 5.487 mW on the workload; 30,482 cells from synthesis,
617,482 um2 of cells, 3.021 m of wire. The kit's density deck gives
Metal3 35.24% (drawn 29.0%, fill 6.2%) and Metal5 37.63%; mutants 30 of 30
and 20 of 20, coverage 100% and 100%.

Chip (signoff/aukiview.toml, 2,782 s)::

    PASS  slack        45 of 45 items passed, 67 s
    PASS  lvs          29 of 29 items passed, 677 s
    PASS  ir           5 of 5 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 1733 s
    OPEN  drc          3 of 13 items passed, 2779 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_frame_cycles=70000 synth_cells=8758 die_area_um2=8.7636e+06 core_area_um2=5.0807e+06 cell_area_um2=2.9889e+05 wire_length_um=2.5315e+06 power_mw=47.621 period_ns=7.142 setup_slack_ns=0 hold_slack_ns=0.080728 timed_endpoints=18259 exceptions=12 excepted_endpoints=4825 max_delays_ns=74.284
    SIGNOFF OPEN aukiview (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The drc check's ten open items are the kit's density rules over the
black-box pixel array, each on its pending row. IR drop: chip VDD 1.120%,
VSS 1.062%; partition VDD 0.067%, VSS 0.053%. Mutants 28 of 30 and 19 of
20, the survivors those of run 032. The chip's global routing ended with
two gcell edges one track over their adjusted capacity, with free tracks,
at (662.4, 468.0) and (676.8, 468.0) um, west of the partition's
south-west corner; the detailed router left no marker.

The project's checks (``make signoff-checks``, 340 s)::

    PASS check_utilization: 50.9%, within 1.0 points of the 50% target
    utilization: core 5080676 um2, 16059 chip cells of 298893 um2
    utilization: 35610 partition cells of 617482 um2 in pe_array.def
    clock: registers from 2.910 ns (u_pe_array/g_counter[13].column_sum[3]$_DFF_PN0_/CLK) to 3.351 ns (u_loader.trb2_capture[61]$_DFF_PN0_/CLK), mean 3.089 ns
    PASS check_clock: insertion 3.351 ns and skew 0.441 ns within the limits
    flat: func  fast hold  worst slack    0.049 ns
    PASS check_flat_timing: no negative slack in func or shift at slow or fast
    scan: chain 0 runs from SCAN_IN[0] to SCAN_OUT[0] through 3632 flops and 4 lockup latches, 0 inversions, 3631 cycles from pin to pin
    scan: chain 1 runs from SCAN_IN[1] to SCAN_OUT[1] through 3630 flops and 3 lockup latches, 0 inversions, 3630 cycles from pin to pin
    PASS check_density: every layer within the kit's global limits over the own area and within the window limits in 12 clear windows (153 s)

All ten passed: utilization, halo, sensor supplies, four-state outputs,
scan shift, macro interface (least row input slack 0.136 ns against the
register edge, an estimate on the macro's typical-only views), clock, flat
timing, density and port reset. On sign-off's extraction the latest
register comes 64 ps earlier than the trial's 3.415 ns on the flow's.

Afterwards ``make reports``, ``make aukiview-final-picture
PICTURE_WIDTH=480`` and ``make handoff`` (142 items passed) ran on this
build, and their outputs are committed.

``signoff run signoff/aukiview.toml --release --out
build/signoff/aukiview_release -j 8`` on the same build with the recorded
runs/signoff.csv (about 50 minutes) ended SIGNOFF FAIL, with drc failing on
the density rules over the black box alone, which the release bars allow
no open item for::

    PASS  mutants      2 of 2 items passed, 1380 s
    FAIL  drc          3 of 13 items passed, 2690 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL aukiview (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

On commit 26ad7da the unit bench passed at depths 12 and 20 (its directed
cases of a load row beside an instruction write and beside a masked write
of the same bit among them) and the gating bench with seeds 1 to 3.

What failed or was not checked
------------------------------

- The clock insertion's margin, 0.149 ns, is set largely by the top's
  synthesis and placement (see above), which this run does not change.
- The chip's global routing ends with two tiles one track over their
  adjusted capacity (one in run 032).
- The kit's density rules over the whole die stay open on the black-box
  pixel array.
- The sequential equivalence of release 1.3's RTL against release 1.4's
  was not run; the RTL is unchanged since run 032.
- The stricter copy of the kit's antenna deck was not run on this GDS.
- The form of the mend with the load bit at a thirteenth address was
  tried in synthesis alone.
