024: the 50% outline, routed and signed off
===========================================

The chip on the outline of run 023, a die of 2,680 x 3,270 um (8,763,600
um2, within the 8,790,000 um2 goal) and a core of 1,979.52 x 2,566.62 um,
with the 11-row partition of run 021, built by ``make aukiview-final
aukiview-gds`` from commit bc5e7cb. The flow's figures::

    route: 0 congested global routing tiles
    route: round 1, 247 antenna violations
    route: round 2, 0 antenna violations
    final: repaired: slow setup WNS -0.002 TNS -0.004, hold WNS 0.320 TNS 0.000 ns
    shift eco: repaired: fast setup WNS -0.000 TNS 0.000, hold WNS 0.142 TNS 0.000 ns
    shift eco: 2 router markers, 0 antenna violations

The two markers are Metal4 at the partition's load_data[48] and [79] pins
against the metal that its abstract shows beside them; sign-off's routing
check, on the partition's own layout, finds no violation there.

Fixes on the way
----------------

Each of these was found on a layout of this outline and fixed in the flow
before the run that this record gives:

- Six Metal2 spacings at SRAM pins, where a tie's wire crossed the
  pin-side halo on Metal1 and dropped its via beside the next pin's wire:
  Metal1 is now closed over the pin-side halos, and ties are shared only
  between next-door pins at one value. The Metal2 spacing at TRB2's BIST
  ties of run 020 is gone with them.
- Seven TopMetal2 shorts between a core strap and the sensor supplies'
  straps in the macro's top halo, once the core straps followed the
  partition's fill lanes: core shapes are now taken out of the top halo.
- A 3.6% static drop on VDD (43 mV, against 2.0%), along the row under the
  macro's readout strip and at the readout channel's west end: a VDD strap
  of TopMetal2 now runs through the channel from ring to ring, and the row
  under the macro, whose upper rail no strap via reached, is cut.
- An antenna break (ratio 244.5 against 200) at u_model0's A_DIN[56], left
  by the shift-mode ECO's reroute: that stage now gets the final stage's
  block-pin buffer and diode.
- The DOUT registers clocked 4.3 ns after the CLK pad, since repairs had put
  a buffer and delay cells on the divider's output ahead of its clock
  buffer: the clock buffer now takes the register's output alone.
- The macro's clock pin lost about 0.15 ns of its lead in routing, and
  ROW_RESET missed its 3.5 ns budget by 0.052 ns: the tree now aims at a
  1.05 ns lead, and the row pins keep 0.27 to 0.37 ns.

Sign-off
--------

The whole sign-off run (build/signoff/aukiview, 14 threads, 86 minutes,
5,163 s of them in DRC) ended SIGNOFF FAIL with 27 checks passed: lock,
size, design, structure, placement, antenna, grid, parasitics, electrical,
crossings, slack, equiv, corners, clocks, constrained, exceptions, sdc,
coverage, bench, macros, gatesim, power, rtl, routing, ir, mutants and
goals (die_area_um2 8,763,600, within 8,790,000). It failed drc, lvs and
record, and levels is open on the partition. Its timing, on its own extraction (the worst end of each
mode and corner in its timing files; the lockup latches, which borrow,
show 0)::

    func  slow  setup +0.126 ns (u_moment_acc.m20[31])   hold +0.319 ns
    func  typ   setup +1.807 ns (u_pixel_array/ROW_ADDR[2]) hold +0.184 ns
    func  fast  setup +2.682 ns                            hold +0.070 ns (u_results A_DIN[53])
    shift slow  setup +9.023 ns                            hold +0.410 ns
    shift fast  setup +11.087 ns                           hold +0.070 ns

Static IR drop with the pixel array's 14.4 mW: VDD 1.01% (12.2 mV at
1214.40, 1277.64 um) and VSS 1.28% (15.3 mV at 626.37, 1281.21 um), within
sign-off's 2.0%; with the partition's 0.084% and 0.058%, 1.10% and 1.33%
per rail against 3%. The rtl check passes, with 32 of the moment
accumulators' compare points resting on 20,000 random cycles, and equiv
passes: the partition's scan inputs stay as the RTL has them.

The lvs check stopped with an error: the partition's own run ends OPEN,
so nothing shows its GDS clean. The configuration now gives LVS the
partition's netlist (make pe_array-cdl), and a run of lvs alone on this
layout with it passed all 30 items (build/signoff/aukiview.lvs, 3,817 s). The
record check failed since the run was not recorded: its die area, core
area, cell area (291,710 um2), power (122.07 mW, the pixel array's
14.4 mW included) and excepted endpoints differ from run 020's recorded
figures.

The drc check failed on 53 TopMetal1 fill spacings (TM1Fil.c) where the
chip's TopMetal1 core strap at x 1938.16 um stands inside the partition's
east edge, 0.82 um from the partition's own fill against 3.0 um, and one
Metal1 fill spacing (M1Fil.c) at the partition's south-west corner. The
core grid needs a halo of 3 um round the partition, which is not yet made.
The density rules over the black box stay open: the global Activ, GatPoly,
Metal1 and Metal2 densities, Activ in 22 windows of 800 um and Metal1 to
Metal5 in 18, 30, 15, 14 and 15. The main deck is otherwise clean; the
kit's bond pad markers, which sign-off does not count, stand as before.

The partition's whole run on the GDS with its fixed fill
(build/signoff/pe_array, 1,721 s) ended SIGNOFF OPEN with 26 checks
passed: only its Metal5 density, 32.7% against 35%, is open (run 021).

The project's own checks (``make signoff-checks``) passed on this layout,
with sign-off's extraction of both levels::

    PASS check_utilization: 49.9%, within 1.0 points of the 50% target
    PASS check_macro_interface: every data output and row input within its budget
    PASS check_clock: insertion 3.266 ns and skew 0.390 ns within the limits
    PASS check_flat_timing: no negative slack in func or shift at slow or fast

with the halo, sensor supply (DEF and GDS), four-state and scan shift
checks (chains of 3,614 and 3,611 flops) passing too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 024
   * - Die
     - 2,690 x 3,370 um, 9,065,300 um2
     - 2,680 x 3,270 um, 8,763,600 um2
   * - Utilization (own check)
     - 44.9%
     - 49.9%
   * - Global routing, congested tiles
     - 34
     - 0
   * - Clock insertion and skew, flat
     - 3.215 ns, 0.576 ns
     - 3.266 ns, 0.390 ns
   * - Macro interface, worst row input against its budget
     - -0.081 ns (ROW_ADDR[1])
     - +0.266 ns (ROW_RESET)
   * - Flat timing, func slow setup
     - -0.030 ns on the flow's extraction
     - 0.000 ns (a lockup latch) on sign-off's
