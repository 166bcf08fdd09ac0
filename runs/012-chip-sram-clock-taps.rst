012: SRAM clock taps beside the SRAMs
=====================================

Run 011 clocked the six SRAMs below the macro from one tap at the west end
of the readout channel. Their tree spread over the whole die and reached
them only 0.36 to 0.48 ns ahead of the mean register arrival, against the
0.9 ns that their hold asks for at the slow corner, so hold repair put 588
buffers on their inputs, in the channels in front of their pins.

The SRAMs now hang on three taps beside them: the left ones where the trunk
leaves the left column, the results ring and TRB2 at the east end of the
strip under the partition, and the model SRAMs at the right column's tap.
Global routing also keeps 0.2 of Metal3 instead of 0.3, since no cell pin
sits on it. Everything else is as in run 011, on the same partition views.
Slacks after the tree are estimates on placement or global-route
parasitics, not extracted ones::

    cts: u_trb0.u_macro/A_CLK       arrives 2.149 ns, 0.829 ns ahead of the mean
    cts: u_ucode0.u_macro/A_CLK     arrives 2.027 ns, 0.951 ns ahead of the mean
    cts: u_results.u_macro/A_CLK    arrives 2.184 ns, 0.795 ns ahead of the mean
    cts: u_pixel_array/CLK          arrives 2.053 ns, 0.925 ns ahead of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - SRAM lead on the mean register arrival (ns)
     - 0.36 to 0.94
     - 0.72 to 0.95
   * - Macro clock pin lead (ns)
     - 0.894
     - 0.925
   * - Hold buffers
     - 588
     - 249
   * - Cells (no fill, pads or blocks)
     - 18,659
     - 17,951
   * - Cell area (um2)
     - 300,610
     - 293,470
   * - Global-route overflow (tracks)
     - 3
     - 3
   * - Router markers
     - 17
     - 5
   * - Antenna violations
     - 1
     - 0
   * - Slow setup WNS, TNS after global-route repair (ns)
     - +0.202, 0
     - +0.044, 0
   * - Slow setup WNS, TNS routed (ns)
     - +0.235, 0
     - -0.173, -0.41
   * - Fast hold WNS routed (ns)
     - +0.080
     - +0.088

The routed slack misses at two ends. RST_N reaches SPI_MISO through the
gate that holds MISO low in reset, from the pad at the top left to the pad
on the right: 7.315 ns against the bound of 7.142 ns, of which the two pads
take about 5 ns. The accumulate into ``u_moment_acc.m01[31]`` misses by
0.067 ns. Both met after the repair on global routes; the routing stage
repairs nothing after the detailed route.

Global routing leaves 3 tracks over, in a tile of the readout channel on a
supply strap's column (23 tracks, 24 used) and at TRB1's channel mouth (18,
19 used); detailed routing was again a trial over them (ROUTE_CONGESTED=1).
Of the 5 router markers, 4 are Metal4 spacing at the partition's pins
``sum_count[9]``, ``sum_count[45]``, ``sum_count[74]`` and ``load_data[15]``
against metal that the partition's abstract shows beside them, and one is
Metal2 spacing between the access jogs of two neighbouring pins of
``u_trb2`` (x 2270.78, y 888.42).

A sign-off run of slack and electrical on the routed DEF stopped at once:
its configuration gives no view of the bond pads (``bondpad_70x70``), so
the layout could not be read. Not done: extraction and sign-off timing (the
sensor supplies are still open), a repair after the detailed route, and the
strict antenna deck. Keeping 0.2 ns of setup slack in the repair on global
routes was tried and changed nothing: the repair cannot take the pad-to-pad
path from RST_N to SPI_MISO past +0.044 ns.
