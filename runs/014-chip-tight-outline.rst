014: a smaller outline
======================

At 39.4% utilization (run 012's outline) the core is larger than the
requirements' 50% asks. This trial sizes the SRAM channels for 81% of their
vertical tracks instead of 63%, and the readout channel and the
accumulator strip for 150 um each instead of 170 and 190. The floorplan
gives::

    floorplan: side columns 231.7 um, beside the partition 374.8 and 362.6 um, core width 1987.0 um at least
    floorplan: die 2690.00 x 3370.00 um, core 1989.60 x 2664.90 um (705 rows of 4145 sites)

Global routing ended with 31 congested tiles, one to three tracks over, at
the mouths of TRB1's and the results ring's channels, where run 013 had 47
on the larger outline. Detailed routing left 20 markers, none at those
mouths (17 at SRAM pins, 3 at the partition's), and 14 antenna violations.

The first final stage found two faults of the views rather than the layout:

- The extraction gave each pad's outer pin about 1.5 pF (RST_N's net 1.62
  pF), so slow setup read -2.84 ns from RST_N to SPI_MISO; sign-off's own
  extraction gives that net 0.233 pF, the pad's pin capacitance.
- The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
  counted in pF, while their delay tables reach 0.064 pF: repair could not
  meet it at 480 pins.

A sign-off run of corners, parasitics, slack and electrical on this DEF
(build/signoff/tight.timing) passed the functional mode at every corner
and found::

    fail setup/shift/slow_1p08V_125C: -3.3415 ns (at least 0), SCAN_EN to u_clock_reset.dout_clk_q$_SDFF_NP0_/SCE
    fail slew/func/slow_1p08V_125C: 23 pins over; worst u_pad_irq/pad 3.749 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_pad_irq/pad 1e+04 fF (at most 2095)

SCAN_EN reaches the falling-edge register that makes DOUT_CLK half a shift
period after its edge, through a tree that no stage had repaired, since the
flow timed only the functional mode, where SCAN_EN is now constant. The
pads' misses are the board's 10 pF against their Liberty limits.

Fixes that followed: the SRAM views are read from copies with the limit in
pF, and sign-off lists the pins with the constraints' 0.064 pF; the pads'
outer pins leave their nets while the flow extracts; a shift stage repairs
slew, setup and hold under the shift constraints; the output pads' outer
pins are listed for the board load. The outline is kept.
