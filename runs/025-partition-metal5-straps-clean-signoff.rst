025: Metal5 straps in the partition, the top kept off its edge, and make signoff from a clean checkout
=====================================================================================================

Two fixes for the DRC misses of runs 021 and 024, and the first ``make
signoff`` from a clean checkout with an empty build/ (commit b8a049c, 14
sign-off threads, ``SIGNOFF_FLAGS=--record PE_ARRAY_SIGNOFF_FLAGS=--record``).
The outline, the RTL and the constraints are those of run 024.

Partition: Metal5 supply straps
-------------------------------

Metal5 held 32.7% of the partition's die against the kit's global minimum
of 35% (M5.j, run 021), since fill cannot reach the narrow room between its
wires. The signal wires of run 021 used the Metal5 tracks of a PE row
unevenly: about two thirds of each track near the row's edges and a
quarter in its middle (tracks 19 to 27 um above the row's foot). A 2.6 um
strap now runs east to west over the middle of each PE row, between the
rails 22.68 and 26.46 um above its foot, VSS and VDD in turn, joined to the
TopMetal1 straps that it crosses (256 via arrays). It takes 7 of the 99
Metal5 tracks of a PE row.

With the straps, global routing ran Metal3 over by 1 track on one gcell
edge at its reserve of 0.12. Two ways out were routed through to the final
database, each on its own build folder:

.. list-table::
   :header-rows: 1

   * - Reserves, Metal3 and Metal5
     - Overflow
     - Router markers
     - Setup WNS after the final repair, flow's extraction (ns)
     - Metal5 with fill
   * - 0.12, 0.10
     - 0
     - 0
     - +0.333
     - 36.9%
   * - 0.10, 0.15
     - 0
     - 0
     - +0.458
     - 36.7%

The layout keeps Metal5's reserve and lowers Metal3's to 0.10::

    Metal3          232940        146561           62.92%             0 /  0 /  0
    Metal5          197126        149452           75.82%             0 /  0 /  0
    Total           722810        393929           54.50%             0 /  0 /  0

    fill: Metal3 drawn 28.8%, fill 6.5%, together 35.2%, 7576 shapes, 145 dropped, in 8 s
    fill: Metal5 drawn 29.6%, fill 7.1%, together 36.7%, 5389 shapes, 20 dropped, in 2 s

The grid builder stopped when the Metal5 straps were in the same grid as
the rails, taking the rails beside each strap for cut off; the straps are
a second grid over the wires of the first.

Chip: the top kept off the partition's edge
-------------------------------------------

The partition's abstract closes TopMetal1 only over its own straps and
Metal1 over its core, which leaves its edge strip open. In run 024 the
core grid ran a TopMetal1 strap (x 1938.16 to 1942.16 um) over the
partition's east edge, 0.82 um from its TopMetal1 fill (53 TM1Fil.c
markers), and the router ran 116 Metal1 segments of the top's nets into
the strip, up to 2.9 um in, where the partition's fill begins 2.5 um in
(1 M1Fil.c marker). The core grid now cuts TopMetal1 back to 3 um off the
partition (8 strap ends, 12 vias), and the top closes Metal1, Metal2 and
Metal5 over the partition's outline and Metal3 and Metal4 inside its 2 um
pin strip. The chip's flow::

    power: 8 core TopMetal1 shapes cut back and 12 vias removed within 3.0 um of the partition
    route: 0 congested global routing tiles
    route: 0 router markers, 0 antenna violations
    final: repaired: slow setup WNS -0.000 TNS 0.000, hold WNS 0.255 TNS 0.000 ns
    final: 0 router markers on 0 nets of the top

The two Metal4 markers of run 024 at the partition's load_data pins are
gone with the closed edge strip. A run of drc alone on this GDS, built in
the working tree from the same files, ended with only the black box's
density rules open (5,003 s): TM1Fil.c and M1Fil.c are clean, and Metal2
lies under 25% in 29 windows of 800 um (30 in run 024). The chip's DEF of
that tree and of the clean checkout are equal byte for byte.

make signoff from a clean checkout
----------------------------------

Two attempts before this one stopped at gaps in the Makefile that a built
tree had hidden; both were fixed and the checkout made again from empty:

- Commit 9808eff, cloned into a folder where sign-off found no lock to
  compare (lock N/A): the partition's whole run passed every other check,
  and the chip stopped at the GDS merge, since no rule made
  build/aukiview/final/aukiview.def. The DEF now has a rule behind the
  shift-mode stage that writes it (c400403), and the later checkouts stand
  where the lock is found (lock passes at both levels).
- Commit c400403: the partition SIGNOFF PASS (27 checks); the chip's run
  stopped at once, since the pad views and the I/O Liberty it reads come
  from aukiview-views, which nothing asked for. The chip's sign-off target
  now builds them and the partition's timing views (b8a049c).

The third attempt (commit b8a049c, a fresh clone with an empty build/) ran
through in 6,416 s::

    signoff: summary
    PASS pe_array-signoff 1648 s
    PASS aukiview-signoff 4485 s
    FAIL signoff-checks 282 s

The partition's flow and timing views, and the chip's final DEF, equal byte
for byte those of the working tree built from the same files.

The partition
-------------

The partition's whole run (1,476 s, --record) ended::

    SIGNOFF PASS pe_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Every check passed, drc with the density deck (3 of 3 items) among them.
Slack on sign-off's extraction, the worst end of each mode and corner::

    func  slow  setup +0.519 ns   hold +0.316 ns
    func  typ   setup +1.417 ns   hold +0.164 ns
    func  fast  setup +1.621 ns   hold +0.066 ns
    shift slow  setup +10.907 ns  hold +0.316 ns
    shift typ   setup +11.275 ns  hold +0.164 ns
    shift fast  setup +11.478 ns  hold +0.066 ns

The fast hold end is the scan link g_row[0].g_column[15].count to
g_bit[8].stored (SCD); run 021 had +0.087 ns. Static IR drop: VDD 0.062%
(0.74 mV), VSS 0.055% (0.66 mV), both fed at their 16 TopMetal1 pins. Power
on the workload 14.1 mW; clock skew 0.173 ns; 605,073 um2 of cells, 74.0% of
the core; mutants 29 of 30 and 20 of 20.

The chip
--------

The chip's whole run (4,485 s, --record, 4,251 s of it in drc) ended::

    SIGNOFF OPEN aukiview (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

drc fails only on the density rules over the black box, each on the pending
list: the global Activ, GatPoly, Metal1 and Metal2 densities, Activ in 22
windows of 800 um and Metal1 to Metal5 in 18, 29, 15, 14 and 15. TM1Fil.c
and M1Fil.c are gone. lvs passed its 29 items with the partition's GDS
(68,340 instances, 18,215 nets, 40 ports compared at the top). levels is
not applicable, since the configuration gives the partition's netlist;
goals pass (die_area_um2 8,763,600 within 8,790,000; frame cycles 70,000).
Slack on sign-off's extraction, the worst end of each mode and corner (the
lockup latches, which borrow, show 0 and are left out)::

    func  slow  setup +0.047 ns (u_sequencer.instr_threshold_bit)   hold +0.262 ns
    func  typ   setup +1.829 ns (u_pixel_array/ROW_ADDR[2])         hold +0.158 ns
    func  fast  setup +2.668 ns                                     hold +0.016 ns (u_pe_array/scan_in[0])
    shift slow  setup +8.100 ns                                     hold +0.384 ns
    shift fast  setup +10.807 ns                                    hold +0.016 ns (u_pe_array/scan_in[0])

Static IR drop with the pixel array's readout draw: VDD 1.03% (12.4 mV at
1075.25, 1278.13 um) and VSS 1.21% (14.5 mV at 626.37, 1281.21 um), within
2.0%; AVDD and AVSS 0.085%, VRST 0.25%. With the partition's, 1.09% on VDD
and 1.26% on VSS against 3%. Power on the workload 108.3 mW at the typical
corner (pads 69.0 mW; macros 17.3 mW, with the pixel array's 14.4 mW readout
draw), against 122.07 mW in run 024; the difference has not been traced. Cells 292,282 um2; mutants 28 of 30 and 18
of 20; coverage 100% of lines and branches.

The project's own checks
------------------------

On sign-off's extraction of both levels, seven checks passed and one
failed::

    PASS check_utilization: 49.9%, within 1.0 points of the 50% target
    PASS check_clock: insertion 3.367 ns and skew 0.490 ns within the limits
    PASS check_macro_interface: every data output and row input within its budget
    FAIL check_flat_timing: func fast hold -0.017 ns, shift fast hold -0.017 ns

with the halo, sensor supply, four-state and scan shift checks (chains of
3,614 and 3,611 flops) passing. The macro interface's least margin is
ROW_ADDR[2], +0.253 ns against the register edge. The failing end is
SCAN_IN[0] to the partition's first scan register,
g_row[0].g_column[0].count (SCD): +0.016 ns by sign-off's own timing with
the partition's view, -0.017 ns flat, and +0.285 ns on the flow's own
extraction. The flow's extraction reads the clock trunk from the root
buffer to the west column (clock_root to clock_west) 0.28 ns faster at the
fast corner than sign-off's, and a path from a pad does not share the
trunk. Why the two extractions differ there has not been traced.

So make signoff failed. Its verdicts are those of this record; the figures
of the README's table come from this run.

After the run: the scan input fix
---------------------------------

The shift-mode ECO now puts a delay cell in front of each of the
partition's scan inputs whose hold is under 0.40 ns on the flow's timing
(commit ac7d01b): one cell, at scan_in[0] (+0.285 to +0.522 ns there). On
the rebuilt layout in the working tree, sign-off's parasitics and slack
checks passed (45 of 45 items; hold +0.064 ns fast) and the flat check
passed with sign-off's extraction of both levels::

    flat: func  fast hold  worst slack    0.064 ns
    flat: shift fast hold  worst slack    0.064 ns
    PASS check_flat_timing: no negative slack in func or shift at slow or fast

The whole sign-off run of that layout has not been made.

The release run
---------------

``signoff run signoff/aukiview.toml --release`` was started on this run's
results (8 threads) after the run. It had passed its first checks when the
machine it ran on was replaced and every run stopped; its report was lost
with the build folder, so its verdict is not known. The release run is made
again on the next clean ``make signoff``.
