018: the chip's second sign-off run
===================================

Run 016's fixes: the divider on its own trunk tap, the test muxes on the
SRAM taps, the antenna buffers and diodes at the SRAM pins, port pins on
Metal5, the pads' Liberty copies and joined pad views, the crossings, scan,
lockup and supply entries, plain clock-relative budgets at the SPI and
shift ports, and the fill taken off drawn metal. The partition's own
sign-off ran again on this RTL, since its bench is the chip bench, and
ended SIGNOFF PASS with 28 checks (1,460 s).

The chip's whole run (stopped in its DRC after 42 minutes, once run 020
was ready) passed lock, size, design, structure, placement, crossings,
parasitics, electrical, corners, coverage, grid, bench, sdc, gatesim,
power, macros, ir, lvs and mutants. It failed::

    fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/aukiview.toml
    fail nets: 2 nets break an antenna rule: net4710 on Metal4 at rebuffer7864/A (ratio 263.35, at most 200.00), ...
    fail setup/func/slow_1p08V_125C: -0.040675 ns (at least 0), u_loader.load_done$_DFF_PN0_/Q to u_ucode1.u_macro/A_MEN
    fail hold/func/fast_1p32V_m40C: -0.027979 ns (at least 0), u_moment_acc.result_write_data[33]$_DFF_PN0_/Q to u_results.u_macro/A_DIN[33]
    fail setup/shift/slow_1p08V_125C: -0.007484 ns (at least 0), SCAN_EN to u_clock_reset.dout_clk_q$_SDFF_NP0_/SCE
    fail hold/shift/fast_1p32V_m40C: -0.093038 ns (at least 0), SCAN_IN[0] to u_loader.model1_capture[11]$_DFF_PN0_/SCD
    fail input_delay/func: 2 inputs have no set_input_delay: SCAN_IN[0], SCAN_IN[1]
    fail port_skew/shift/slow_1p08V_125C/clk: 1.7065 ns (at most 1.2), u_clock_reset.div2$_SDFF_PP0_/CLK at 1.395, mean 3.102
    fail reasons: 1 of 12 exceptions have no reason: set_false_path at constraints/aukiview_shift.sdc:70
    fail rules/Metal_Spacing/Metal2: 3 in routing/violations.txt
    fail macros: 2 of 2322 macro inputs differ from the synthesised netlist: u_pe_array/scan_in[0], u_pe_array/scan_in[1]

Fixes that followed: STROBE and IRQ lose their own port entry, which the
lock check refused, and keep the constraints' bound; the final stage's
margins go to 0.05 ns; a shift_eco stage repairs hold under the shift
constraints on the routed layout; SCAN_EN gets 20% of the shift period;
SCAN_IN takes an input delay in the functional mode; the early divider is
listed under [[timing.offset]]; the shift mode's hold exception gets its
reason. The project's own checks passed all but flat timing here (shift
setup -0.249 ns at the DOUT_CLK register's SCAN_EN, shift fast hold
-0.011 ns), with utilization 44.7% and the clock at 3.104 ns insertion and
0.434 ns skew.

Run 019 then put 9 ns of hold delay gates at SCAN_EN's root, since the
shift budget let SCAN_EN change with the clock edge at the pins, and
missed the DOUT_CLK register by 0.525 ns; the tester now changes SCAN_EN at
20% of the period (run 020).
