011: chip clock tree and first route
====================================

The chip was taken from the current RTL through the clock tree, repair at
both corners, global routing and detailed routing on Metal1 to Metal5, on the
partition's routed views. Slacks after the tree are with propagated clocks
and placement or global-route parasitics, not extracted ones, so they are
estimates; hold is repaired and reported at the fast corner as well.

Clock tree
----------

The tree follows the plan's design. A root buffer stands beside the CLK pad.
The trunk, at double width and spacing, runs down the left column to the
tree root at the west end of the readout channel, and along the top margin
on Metal5 at 3,077.76 um, above the core and the macro's halo, to a tap at
the top of the right column. Three more taps sit on it: the middle of the
left column, and the strip under the partition, which the tree root can
reach only around the partition; the trunk comes to that one down TRB1's
channel. Beside the tree root and the right-column tap a second buffer
drives the SRAMs' clock pins on trees of their own. The trees below the
taps are built apart, then balanced by buffers ahead of the earlier taps::

    clock balance: clock_west       0 buffers ahead, sinks at 2.964 ns for 2.964
    clock balance: clock_south      6 buffers ahead, sinks at 2.981 ns for 2.964
    clock balance: clock_left      10 buffers ahead, sinks at 2.936 ns for 2.964
    clock balance: clock_east      10 buffers ahead, sinks at 3.020 ns for 2.964
    cts: u_pixel_array/CLK          arrives 2.055 ns, 0.894 ns ahead of the mean
    cts: u_pe_array/clk             arrives 1.754 ns, 1.195 ns ahead of the mean

The mean register arrival is 2.948 ns at the slow corner. The macro's clock
pin is reached 0.894 ns ahead of it, against 0.9 asked, and the partition's
1.195 ns ahead, from the insertion that its views give. The SRAMs lead by
0.36 to 0.94 ns: the trees of the four SRAMs beside the partition and the two
program SRAMs are slower than their target of 0.9 ns, so their inputs took
hold buffers.

Three things were found on the way. The placement regions kept the tree's
buffers out of the accumulator strip, so its tree ran 54,584 um of wire with
528 ps of skew; the regions are now dropped after placement (19,136 um and
68 ps in this run). A trunk of double width through the middle of the readout channel
overflowed global routing there, so the tree root moved to the channel's
west end. And setup repair behind the tree, free to remove buffers and size
cells down, twice broke what met (-3.4 and -4.3 ns); it now does neither.

Routing
-------

Placement now spreads cells for the routes as well as for timing, at a
density of 0.55, global routing keeps 0.15 of Metal4 and Metal5 and 0.3 of
the lower layers, the readout channel grew to 170 um and the results ring's
channel takes the right side's spare width (93.6 um). The die is
2,740 x 3,430 um. Global routing still ends with 3 tracks over in two tiles
of the readout channel, each on a supply strap's column, where the via
stacks leave 9 to 23 of the tracks; on earlier placements the same stage
left 1 to 25 tracks, at this channel and at the mouths of the results
ring's and TRB1's channels. Detailed routing was therefore run as a trial
(ROUTE_CONGESTED=1), against the rule of starting only from routes without
overflow.

The analog pads' pins and their bond pads overlapped on no net, which the
router took for 42 shorts; they now join the sensor supplies. Each detailed
route leaves 240 to 300 antenna violations, of which global routing foresees
only a few; rounds of diodes and rerouting after it bring them to 0 or 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS (ns)
   * - Placement (ideal clocks)
     - -1.310, -19.49
     - -0.661
     - 0.000
     - -0.275
   * - Tree built
     - -0.187, -0.55
     - -1.131
     - +0.018
     - -0.720
   * - Tree repaired
     - -0.107, -0.21
     - +0.314
     - +0.019
     - +0.095
   * - Global routes repaired
     - +0.202, 0
     - +0.342
     - +0.128
     - +0.101
   * - Routed (global-route parasitics)
     - +0.235, 0
     - +0.357
     - +0.157
     - +0.080

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (placement)
     - Run 011 (routed)
   * - Die (um)
     - 2,740 x 3,420
     - 2,740 x 3,430
   * - Cells (no fill, pads or blocks)
     - 16,408
     - 18,659
   * - Buffers
     - 2,920
     - 5,028 (502 clock, 588 hold)
   * - Global-route overflow
     - 51 (at 0.3 on every layer)
     - 3 (0.3 below Metal4, 0.15 above)
   * - Router markers
     - not run
     - 17
   * - Antenna violations
     - not run
     - 1 (net2827)

The 17 markers are Metal spacing: 14 on Metal2 at the SRAMs' pin edges,
where the access jogs of two neighbouring pins, a data output and a tied
mask pin 0.51 um apart, end 0.2 um from each other on the first track beside
the macro, and 3 on Metal4 at the partition's pins on its top and bottom
edges. Rerouting the nets of the markers, keeping vias inside the pins or
letting wires leave the tracks did not change them.

Not done: extraction (it stops on the open sensor supplies, whose straps
from the pads to the macro are not drawn), sign-off timing, the strict
antenna deck, and the clock tree's skew and latency checks of sign-off. The
early sign-off run on this placement ends SIGNOFF PARTIAL with lock,
exceptions, constrained and sdc passed, and the floorplan check passes.
