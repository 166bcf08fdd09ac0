019: SCAN_EN against the clock at the pins
==========================================

With the shift budgets counted from the CLK pin (run 018), SCAN_EN could
change at the pin with the clock edge, while the clock reaches the scan
registers about 3 ns later. The shift stage's hold repair then put nine
delay gates on SCAN_EN's root, about 9 ns, and the register that forms
DOUT_CLK, which takes SCAN_EN at the falling edge 20 ns after the rising
one, missed::

    Startpoint: SCAN_EN (input port clocked by clk)
    Endpoint: u_clock_reset.dout_clk_q$_SDFF_NP0_ (rising edge-triggered flip-flop clocked by clk')
                             -0.525   slack (VIOLATED)

The tester now changes SCAN_EN at 20% of the shift period after the edge,
no sooner and no later, so SCAN_EN has no race with the clock and 12 ns to
the falling edge (run 020). The layout was stopped after its final stage.
