026: make signoff from a clean checkout with the scan input ECO, and the release run
====================================================================================

``make signoff`` from a fresh clone of commit ac7d01b with an empty build/
(14 sign-off threads, ``SIGNOFF_FLAGS=--record
PE_ARRAY_SIGNOFF_FLAGS=--record``), on a machine that held none of run
025's build. The outline, the RTL and the constraints are those of run 025;
the layout differs from run 025's by the delay cell that the shift-mode ECO
puts in front of the partition's scan input 0 (commit ac7d01b). Then two
sign-off runs on the same layout with the configuration of commit 43475b5,
and the release run at commit 86e0eba.

make signoff
------------

It ran through in 7,855 s and passed::

    signoff: summary
    PASS pe_array-signoff 1895 s
    PASS aukiview-signoff 5625 s
    PASS signoff-checks 335 s

The partition's run (1,698 s) ended::

    SIGNOFF PASS pe_array: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with every figure equal to run 025's (the partition's flow repeats
exactly): setup +0.519 ns slow, hold +0.066 ns fast in both modes, IR drop
VDD 0.062% and VSS 0.055%, power 14.1 mW, 605,073 um2 of cells (74.0% of
its core), mutants 29 of 30 and 20 of 20, drc with the density deck clean.

The chip's run (5,283 s, 5,277 s of it in drc) ended::

    SIGNOFF OPEN aukiview (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

drc fails only on the density rules over the black box, each on the pending
list::

    fail rule/AFil.g: 1      fail rule/M1Fil.h: 18
    fail rule/AFil.g2: 22    fail rule/M2Fil.h: 29
    fail rule/GFil.g: 1      fail rule/M3Fil.h: 15
    fail rule/M1.j: 1        fail rule/M4Fil.h: 14
    fail rule/M2.j: 1        fail rule/M5Fil.h: 15

Slack on sign-off's extraction, the worst end of each mode and corner (the
lockup latches, which borrow, show 0 and are left out)::

    func  slow  setup +0.047 ns (u_sequencer.instr_threshold_bit)   hold +0.262 ns
    func  typ   setup +1.829 ns (u_pixel_array/ROW_ADDR[2])         hold +0.194 ns
    func  fast  setup +2.668 ns                                     hold +0.064 ns (u_loader.trb2_capture[62] SCD)
    shift slow  setup +8.100 ns                                     hold +0.381 ns
    shift typ   setup +9.890 ns                                     hold +0.194 ns
    shift fast  setup +10.807 ns                                    hold +0.064 ns (u_loader.trb2_capture[62] SCD)

The scan input end of run 025 (+0.016 ns) is gone: the ECO found
u_pe_array/scan_in[0] at +0.285 ns of hold on the flow's timing, put one
delay cell in front of it (+0.522 ns after), and left scan_in[1] at +0.583
ns. lvs passed its 29 items (68,342 instances, 18,216 nets and 40 ports
compared at the top); goals pass (die_area_um2 8,763,600 within 8,790,000;
frame cycles 70,000). Static IR drop with the pixel array's readout draw:
VDD 1.03% (12.4 mV at 1075.25, 1278.13 um) and VSS 1.21% (14.5 mV at
626.37, 1281.21 um), within 2.0%; AVDD and AVSS 0.085%, VRST 0.25%; with
the partition's, 1.09% on VDD and 1.26% on VSS against 3% (these leave
the partition's current out of the chip's grid; see below). Cells
292,298 um2; mutants 28 of 30 and 18 of 20; coverage 100% of lines and
branches. Power 108.3 mW; see below.

The project's own checks, on sign-off's extraction of both levels, all
passed::

    PASS check_utilization: 49.9%, within 1.0 points of the 50% target
    PASS check_halo: DEF and GDS
    PASS check_sensor_supplies: DEF and GDS
    PASS check_four_state: every control output known after reset
    PASS check_scan_shift: every chain shifts its traced length
    PASS check_macro_interface: every data output and row input within its budget
    PASS check_clock: insertion 3.367 ns and skew 0.490 ns within the limits
    PASS check_flat_timing: no negative slack in func or shift at slow or fast

Flat, both modes: hold +0.262 ns slow and +0.064 ns fast in func, +0.339
ns slow and +0.064 ns fast in shift; setup 0 at the lockup latches. The
macro interface's least margin is ROW_ADDR[2], +0.253 ns against the
register edge.

The partition's power at the top
--------------------------------

The chip's power of this run, 108.3 mW (pads 69.0 mW, macros 17.3 mW:
the SRAMs' 2.9 mW and the pixel array's 14.4 mW readout draw), leaves the
partition out. The chip's configuration still gave the partition's netlist
for LVS, an entry made while the partition's own run was open; with it
sign-off takes the partition as an ordinary macro, judges no levels ("no
macro is a hardened block with a gds and no netlist") and counts only what
its timing view states, which is no power. Run 024, made before that
entry, gave 122.07 mW.

Commit 43475b5 takes the entry out. On this run's layout, with that
configuration (``--only lvs,levels,power``)::

    PASS  power        4 of 4 items passed
    PASS  lvs          29 of 29 items passed
    PASS  levels       1 of 1 items passed
    figures: power_mw=122.42

lvs now takes the partition as checked by its own passing run, and power
adds that run's 14.1 mW. ``--only power,levels --record`` then renewed the
chip's power figure in runs/signoff.csv (commit 86e0eba).

The two extractions of the clock trunk
--------------------------------------

Run 025 found the flow's extraction reading the trunk from the root buffer
to the west column about 0.28 ns faster at the fast corner than sign-off's.
On this layout the trunk net clock_root_out holds 6,118 um of 0.4 um wire on
Metal4 and Metal5 (the trunk's non-default rule, twice the default width)
and 142 um on Metal2 and Metal3. Summed over the net's resistors:

===========================================  ==========  ===========  =========
Extraction                                   Resistance  Capacitance  Resistors
===========================================  ==========  ===========  =========
Flow (build/aukiview/spef, nominal)          1,512 ohm   0.757 pF     44
Sign-off (parasitics, each corner)           4,154 ohm   0.647 pF     67
===========================================  ==========  ===========  =========

The flow's figure is what the drawn 0.4 um width gives (1,610 ohm at the
technology LEF's 0.103 ohm a square); sign-off's is near what the default
0.2 um width would give (3,220 ohm of wire, plus vias). The vias do not
explain the gap: the technology LEF gives Via3 no resistance, where sign-off
sets 20 ohm a cut, but the net has 8 Via3 shapes, at most 160 ohm of the
2,642 ohm. So sign-off's extraction appears not to credit the trunk's
doubled width, and the flow's does. That is an inference from these sums;
the extractors were not traced further. The shift-mode ECO's hold margin of
0.40 ns at the partition's scan inputs stands for the difference.

The release run
---------------

``signoff run signoff/aukiview.toml --release`` on this run's results, at
commit 86e0eba (the configuration of 43475b5 and the renewed figures), 10
threads, 4,663 s::

    FAIL  drc          3 of 13 items passed, 4658 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=122.42 period_ns=7.142 setup_slack_ns=0 hold_slack_ns=0.064067 ...
    SIGNOFF FAIL aukiview (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Under the release bars the pending list does not stand, so drc fails on the
same ten density rules over the black box as above; every other check
passed, levels and record among them. Slack equals that of make signoff's
run. With the partition's current now drawn at its pins on the chip's grid,
the chip's static IR drop is VDD 1.11% (13.4 mV at 1075.25, 1278.13 um) and
VSS 1.29% (15.4 mV at 626.37, 1281.21 um); with the partition's own, 1.18%
and 1.34% against 3%.

The stricter antenna deck
-------------------------

The copy of the kit's antenna deck that counts a diode only where the net
reaches it at the layer being judged (as ``signoff help closing`` gives it)
ran on the chip's GDS of this run (build/aukiview/final/aukiview.gds) in
31 min and 3.3 GB, and reported no item in any of its 30 categories. It was
not seen to fail on a bad input.

Reports and hand-off views
--------------------------

``make handoff`` on this run's layouts passed its check (142 items) and left
doc/pads.rst unchanged. doc/reports/ was written by ``make reports`` from
the release run's folder (build/signoff/aukiview.release) and the
partition's run, at commit 86e0eba.
