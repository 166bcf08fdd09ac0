028: release 1.1, the lost-row recovery as a functional ECO on release 1.0.1
===========================================================================

Release 1.1 gives up a row whose beats do not all come, completes its band,
reports the loss in STATUS bit 5 and flags the band's records in bit 7 of
word 7 (doc/interface.rst, Lost rows). The RTL change is a patch in eco/
(rtl/ stays locked at release 1.0), and the layout change is a scripted ECO
on release 1.0.1's routed database (run 027): ``make aukiview-eco`` runs
flow/aukiview_eco/cones.py and flow/aukiview_eco/eco.tcl on
build/aukiview/shift_eco.odb, and ``make aukiview-eco-gds`` streams the GDS
with the chip's own merge, seal ring and fill. The partition is untouched.
The ECO is signed off by signoff/aukiview_eco.toml, whose [frozen] table
starts from release 1.0.1's final DEF.

The patch
---------

Synthesis of the patched RTL gives 11,394 cells (release 1.0: 11,326 with
the same script). The cone search compares it with release 1.0's netlist at
every register, macro and pad pin: 56 pins differ in simulation on 8,192
random patterns and 48 more by the SMT solver, 104 in all, and 10 registers
are new. The solver's counterexamples for the 48 rare pins, and for each
proof that failed in a later round, join the patterns, 207 in all.

The first trials copied each changed pin's cone from the patched netlist:
351 gates, 310 frozen gates swept, 590 cells added after repair and 1,634
nets rerouted (commit 7ec2522). Most changed pins share a few changed
terms, so the script now first rewires frozen gate inputs where one new
signal mends several pins: ``_09788_/B`` mends the 22 address and enable
pins of the three tile-row buffers, ``_09544_/A`` 19 pins, ``_09526_/A``
11 and ``_16334_/B`` 9. 31 pins whose rewires kept failing their proofs
take a copied cone. In all the patch moves 62 pins (11 of them gate
inputs), copies 202 gates, reuses 168 frozen nets and sweeps 168 frozen
gates. Every pin below an edit (114) and every reused net is proved against
the patched netlist.

Placement, clock and scan
-------------------------

Each new cell starts at the middle of the pins it reaches; fillers within
12 um and three rows are taken out, and the new cells are legalized with
every frozen cell locked. A trial that cleared only 6 um moved 17 new cells
up to 716 um, and the new register ``u_moment_acc.issued_lost`` then read
165 ps of clock slew. 31 frozen nets with under 1 ns of slack were joined
more than 20 um away; each got a shield buffer beside its frozen pin.

Every clock leaf near the new registers already drives eight or seven
registers, so each new register takes a new leaf buffer (sg13g2_buf_8)
beside its nearest leaf, on that leaf's branch; no two new registers share
a nearest leaf here. The first trials put the new leaf at the register and
fed it from the branch 175 to 237 um away, and read 286 ps of slew at five
clock pins; beside the leaf the worst slew is 60 ps. One new leaf
(``eco_clock_leaf_7``) found no room beside its leaf, and the legalizer
moved it 324 um, next to the register it drives; it is one of 10 new cells
that the legalizer moved over 12 rows.

The new registers are spliced after their nearest register on a chain at
most four flops longer than the shortest: 6 on chain 0 and 4 on chain 1,
which now hold 3,620 and 3,615 flops (scan shift check).

Repair and route
----------------

The new cells and touched nets were repaired on the global routes'
parasitics (68 cells), routed once, and repaired again on the extracted
wires where setup still missed (89 cells): 410 cells added in all, 0
router markers and 0 antenna violations. Two trials that tried more failed
and were dropped: keeping the new nets on Metal4 and Metal5 rerouted 1,427
nets, and sizing up frozen gates on the missing paths moved two frozen
cells, which the [frozen] table caught. A length limit on every frozen net
left the router's moves at 276 against 282.

Sign-off
--------

The ECO'd chip's whole run (``make aukiview-eco-signoff
SIGNOFF_FLAGS=--record``, 8 threads, 4,569 s of which 4,562 s in drc) on
the GDS that ``make aukiview-eco-gds`` wrote at commit 7dcb1e5::

    SIGNOFF OPEN aukiview_eco (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, faults, record

- drc is open on the ten density rules over the black-box pixel array and
  nothing else, with the kit's extra rules run: AFil.g, GFil.g, M1.j and
  M2.j over the whole die, AFil.g2 in 20 windows and M1Fil.h to M5Fil.h in
  16, 19, 15, 14 and 15, as for release 1.0.1. The partition is a black
  box at this level whose own run passed, so the markers that release
  1.0.1's unfinished drc run left inside its outline are not counted here
  either::

      note: black boxes, not checked inside: pe_array (passed in .../signoff/pe_array/report.json)

- goals is open on nets_rerouted alone: 1,086 against 1,000. The goal was
  set from the plan's estimate before the first run, which counted the
  copied gates and reused nets but neither the 168 nets of the swept gates
  nor the 282 frozen nets that the router moved aside. cells_added is 410
  against 700; die area and frame cycles pass.
- frozen passed its six items: ports, pins, pin order and outline
  unchanged, no frozen cell moved, and the 168 swept gates exactly those
  listed. equiv and rtl passed against the patched RTL (SCAN_EN = 0).
- record wrote the ECO's 14 figures into runs/signoff.csv (commit 2fcf796).

Slack on sign-off's extraction, the worst end of each mode and corner (the
lockup latches, which borrow, show 0 and are left out)::

    func  slow  hold +0.233 ns        shift slow  hold +0.375 ns
    func  typ   hold +0.171 ns        shift typ   hold +0.211 ns
    func  fast  hold +0.076 ns        shift fast  hold +0.076 ns

Clock slew 60 ps at worst, port skew 0.272 ns. Static IR drop VDD 1.16%,
VSS 1.26%, AVDD and AVSS 0.08%, VRST 0.25%. LVS passed its 29 items.
Power 65.59 mW: internal 23.11, switching 13.94, leakage 0.040, macros
31.43 and pads 11.81 mW. Mutants on the patched RTL: 28 of 30 and 19 of 20
(survivors 15, 23 and 92, as listed in the README); coverage 100% of lines
and branches; bench 16 items, frame cycles 70,000.

The project's own checks on the ECO's layout (``make aukiview-eco-checks``,
sign-off's extraction of this run) all passed::

    PASS check-utilization 6 s        50.0%
    PASS check-halo 30 s
    PASS check-sensor-supplies 64 s
    PASS check-four-state 2 s
    PASS check-scan-shift 128 s       3,620 and 3,615 flops
    PASS check-macro-interface 64 s   ROW_READ +0.214 ns against the register edge
    PASS check-clock 34 s             insertion 3.357 ns, skew 0.477 ns
    PASS check-flat-timing 50 s       hold +0.066 ns fast, setup 0 at the latches
    PASS check-density 268 s          own area as in run 027

``make aukiview-eco-handoff`` passed its 142 items on the ECO's views, and
``make reports REPORTS_CHIP_RUN=build/signoff/aukiview_eco`` wrote
doc/reports/ from this run and the partition's. The pictures
doc/images/aukiview_eco_route.png and aukiview_eco_zoom.png
(``make aukiview-eco-picture``) mark the 410 new cells in green, most of
them in the readout channel between the pixel array and the partition.

Before and after
----------------

==============================  ==================  ==================
Figure                          Run 027 (1.0.1)     Run 028 (1.1, ECO)
==============================  ==================  ==================
Cells added / removed           -                   410 / 168
Nets rerouted                   -                   1,086
Setup, all modes and corners    0 (latches)         0 (latches)
Hold, func slow / typ / fast    +0.236 / +0.172 /   +0.233 / +0.171 /
                                +0.074 ns           +0.076 ns
Hold, shift slow / typ / fast   +0.385 / +0.209 /   +0.375 / +0.211 /
                                +0.074 ns           +0.076 ns
IR drop VDD / VSS               1.14% / 1.25%       1.16% / 1.26%
Power, typical corner           65.35 mW            65.59 mW
Clock insertion / skew, flat    3.358 / 0.477 ns    3.357 / 0.477 ns
Scan chains                     3,614 / 3,611       3,620 / 3,615
Utilization (own check)         49.9%               50.0%
Cell area (sign-off)            292,224 um2         295,381 um2
==============================  ==================  ==================

Release run
-----------

``signoff run signoff/aukiview_eco.toml --release --out
build/signoff/aukiview_eco.release`` at commit 2fcf796, on the same
layout (8 threads, drc 3,915 s)::

    SIGNOFF FAIL aukiview_eco (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, faults

drc failed on the ten density rules over the black box and nothing else,
goals on nets_rerouted (1,086 against 1,000) alone; record passed its 16
items against the figures recorded above, and levels passed. A release run
leaves out the kit's extra rules on a die of over 10,000 cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The whole run above ran them on the same GDS.

Not run
-------

- The goal on rerouted nets is missed; holding the frozen wires as
  special nets while only the new nets are routed would keep the router's
  moves out of the count, and was not tried.
- ``make signoff`` now runs the partition's sign-off, the ECO's and the
  ECO's own checks, but it was not run from an empty build/ for this
  release; its parts were run one by one as above.
