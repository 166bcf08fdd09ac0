013: sensor supply straps and a divider on an early tap
=======================================================

Run 012 left the sensor supplies open between their pads and the macro,
which stopped extraction, and clocked the 17 DOUT registers 1.7 ns after
the other registers, behind the divider. This run draws the seven straps
from the analog pads' Metal3 pins under the core ring to a via stack in the
top halo and down on TopMetal2 onto the macro's pins, hangs the divider on
the nearest SRAM tap, and clears DOUT and DOUT_VALID asynchronously while
the port is closed (commit "Clear DOUT and DOUT_VALID asynchronously"). The
outline is still the trial's, 2,039.52 x 2,725.38 um.

Slacks are on global-route parasitics, at the slow corner for setup and the
fast one for hold::

    route: 47 congested global routing tiles
    route: round 3, 7 antenna violations
    route: routed: slow setup WNS 0.083 TNS 0.000, hold WNS 0.287 TNS 0.000 ns
    route: routed: fast setup WNS 0.069 TNS 0.000, hold WNS 0.065 TNS 0.000 ns
    route: 15 router markers, 7 antenna violations

The sensor supply check passes on the floorplan's DEF once it joins a
via's two metals (it had taken them as two shapes, and could never pass),
and fails with one via stack taken out. The four-state check passes on the
synthesized netlist.

Of the 15 router markers, 12 are Metal2 spacing where an SRAM's read data
pin (A_DOUT) stands 0.25 um from its bit mask pin (A_BM), whose tie cell
the repair had moved against the SRAM; 3 are at the partition's pins. All
7 antenna violations are long Metal4 runs into TRB2's address and control
pins, which the repair bridged without effect. The detailed route stage
stopped on the ROUTE_CONGESTED flag's empty default, fixed afterwards. Not
done here: extraction, GDS and sign-off.
