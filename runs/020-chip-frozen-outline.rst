020: the frozen outline to sign-off
===================================

The chip on its frozen outline, a core of 1,989.60 x 2,664.90 um in a die
of 2,690 x 3,370 um (9,065,300 um2), with every fix of runs 016 to 019.
The flow took 23 minutes on 8 threads from synthesis to the shift-mode ECO,
and the GDS 2 minutes more. The flow's own figures::

    route: 34 congested global routing tiles
    route: 5 router markers, 0 antenna violations
    shift eco: repaired: slow setup WNS -0.000 TNS 0.000, hold WNS 0.384 TNS 0.000 ns
    shift eco: repaired: fast setup WNS -0.000 TNS 0.000, hold WNS 0.139 TNS 0.000 ns
    shift eco: 4 router markers, 0 antenna violations

Of the 4 router markers, 3 are Metal4 at the partition's pins against the
metal its abstract shows beside them, which sign-off's DRC does not find on
the partition's real layout, and 1 is the Metal2 spacing at TRB2's pins.

The whole sign-off run (build/signoff/aukiview, 8 threads, 5,636 s for its
DRC, recorded with --record into runs/signoff.csv) passed lock, size, structure, design, antenna, placement,
crossings, parasitics, electrical, slack, corners, bench, coverage,
exceptions, constrained, grid, power, gatesim, ir, macros, lvs, mutants,
levels and goals, 24 checks, with the die at 9,065,300 um2 and 107.6 mW of
power on the workload. Its timing::

    setup_slack_func_slow_1p08V_125C_ns 0.104494, hold_slack_func_fast_1p32V_m40C_ns 0.092934
    setup_slack_shift_slow_1p08V_125C_ns 0.0 (a lockup latch), hold_slack_shift_fast_1p32V_m40C_ns 0.092934

It failed clocks (the DOUT_CLK register 1.34 ns from the mean in shift),
sdc (SCAN_IN, STROBE and IRQ without entries of their own), equiv and rtl
(the partition's rewired scan inputs; 42 accumulator bits undecided by the
RTL proof), routing (the Metal2 spacing at TRB2) and drc. With the entries
added and the DOUT_CLK register listed as clocked apart, a run of lock,
slack, clocks, sdc, constrained and exceptions on the same layout passed
every one (build/signoff/aukiview.fix).

The DRC found about 728,000 fill squares off the 5 nm grid, since each
fill pass started at the corner of each polygon it filled; the fill now
starts from the die's origin, and a DRC run on the refilled GDS
(build/signoff/aukiview.drc) is the one the README gives. Both runs find
the global and windowed density under the kit's minimums over the black
box and the unfilled partition, the Metal2 spacing at TRB2, and the kit's
own bond pad markers, which sign-off does not count; the extra rules'
three Metal2 and one Metal4 minimum-area markers at partition pins are not
among its failures.

The project's own checks on this layout: utilization 44.9%; halo, sensor
supplies (DEF and GDS), four-state, scan shift (2 chains of 3,614 and 3,611
flops and 4 and 3 lockup latches) and clock (3.215 ns insertion, 0.576 ns
skew) pass; the macro interface misses by 0.081 ns at ROW_ADDR[1] against
its register-edge budget, and flat timing by 0.030 ns from RST_N to
SPI_MISO on the flow's own extraction, where sign-off's gives +0.245 ns.
