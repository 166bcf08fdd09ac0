017: where the divider takes its clock
======================================

Run 016 hung the clk_div2 divider on the nearest SRAM tap, 1.73 ns after the
CLK pin at the slow corner. Behind it the DOUT registers came 1.6 ns later
(the register, its buffer, the test mux and a four-level tree across the
DOUT pads), at 3.519 ns, 0.95 ns after the mean register arrival: the clock
check failed at 3.519 ns of insertion and 1.113 ns of skew.

Put straight on the trunk, the divider in the core's bottom-left corner
drew the trunk's double-width wire down to it, and the heavier trunk
slowed every tap::

    clock balance: clock_west       sinks at 3.806 ns
    cts: mean register arrival 3.761 ns at the slow corner

That run was stopped at the clock tree. The divider now has a tap buffer of
its own on the trunk where the trunk leaves the left column, driving the
divider alone on a wire of the trunk's width; the mean register arrival
came back to 2.982 ns at the tree's estimate. On the routed and extracted
layout of run 018 the clock check passes::

    clock: clk_div2  from 2.987 ns (u_dout_port.dout_q[8]$_DFF_PN0_/CLK) to 3.032 ns (u_dout_port.dout_q[15]$_DFF_PN0_/CLK), 0.045 ns apart
    clock: worst insertion 3.104 ns, limit 3.500 ns
    clock: skew 0.434 ns, limit 0.600 ns
