# Chip settings

# Kit
# Sign-off reads the layout with the abstracts of the kit's flow platform,
# whose via rules and pad sites differ from the kit's own LEF, so the layout
# is made with the same abstracts.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set io_lef $platform/lef/sg13g2_io.lef
set sram_lef_dir $platform/lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set bondpad_lef $platform/lef/bondpad_70x70.lef
set bondpad_master bondpad_70x70

# Routing layers
set signal_layers Metal1-Metal5

# Die and core
# Each side of the die holds the seal ring and its offset (70 um), the bond
# pads (70 um), the pad cells (180 um) and a 30 um gap for the core ring, so
# the core starts 350 um in from every die edge.
set seal_offset 70.0
set bondpad_depth 70.0
set pad_depth 180.0
set core_gap 30.0
set ring_depth [expr {$seal_offset + $bondpad_depth + $pad_depth + $core_gap}]

# The core width is the macro (1,440 um), its two 30 um halos and a side
# column on each side, and at least the partition with the two SRAMs and
# their channels on each side of it; the floorplan takes both from the SRAM
# channels below. The height is the 30 um top margin, the macro (1,600 um),
# the readout channel, the partition and the accumulator strip; the
# floorplan takes the partition's size from its abstract. The die adds the
# ring on every side, and the core then takes the whole sites and rows that
# fit inside it.
#
# The strip under the partition holds the moment accumulators and the
# result port: 122,370 um2 of placed, repaired and buffered cells (run 020).
# The strip runs the whole core width less the results ring's column with its
# halos (144 um), and TRB0 and TRB1, whose bottoms stand 51 um into it, take
# another 14,700 um2. At 60% density, where the placer keeps the channels'
# mouths and the wires to the result pads routable, that is 120 um. At
# 150 um (run 020) the strip's cells stood at 46%.
set accumulator_strip 120.0
set site_width 0.48
set row_height 3.78

# Pixel array
set pixel_instance u_pixel_array
set pixel_halo 30.0
set pixel_top_margin 30.0
set pixel_size {1440.0 1600.0}
set readout_strip 120.0

# Pad order, clockwise: left to right on the top and bottom edges, top to
# bottom on the sides
set pad_order {
    north {CLK RST_N AVDD AVSS AVDD VRST AVSS AVDD AVSS VDD VSS}
    east {VDD VSS SPI_CS_N SPI_SCLK SPI_MOSI SPI_MISO IOVDD IOVSS TRIGGER STROBE IRQ VDD VSS}
    south {DOUT[0] DOUT[1] DOUT[2] DOUT[3] IOVDD IOVSS DOUT[4] DOUT[5] DOUT[6] DOUT[7]
           VDD DOUT_CLK VSS DOUT_VALID DOUT[8] DOUT[9] DOUT[10] DOUT[11] IOVDD IOVSS
           DOUT[12] DOUT[13] DOUT[14] DOUT[15]}
    west {VDD VSS TEST_MODE SCAN_EN SCAN_IN[0] SCAN_IN[1] IOVDD IOVSS SCAN_OUT[0] SCAN_OUT[1] VDD VSS}
}
set supply_pad_masters {
    VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
    AVDD sg13g2_IOPadAnalog AVSS sg13g2_IOPadAnalog VRST sg13g2_IOPadAnalog
}
set sensor_supplies {AVDD AVSS VRST}

# SRAM channels
# A turned SRAM's pins run along its whole long edge, and their wires leave
# along a channel in front of it that runs north to south. Only Metal2 and
# Metal4 run that way, each on a 0.48 um pitch: 4.17 tracks per um. Global
# routing keeps 30% of Metal2 and 15% of Metal4 in reserve, so the wires
# may take 77.5% of them, and a channel is sized to fill 95% of that, since
# the wires crowd at its mouths: 3.07 tracks per um. Every channel between
# macros also carries a TopMetal1 strap of each supply, whose 4 um via
# stacks down to the rails close both layers. A channel is then its wires
# over 3.07 tracks per um and 8 um wide, and never narrower than the
# pin-side halo with the band of the SRAM's registers, over which the wires
# run too. Sized at 85% of the tracks, the channels left TRB1's channel a
# track short in 27 tiles at its mouth in the readout channel (run 023).
set vertical_tracks_per_um [expr {2 / 0.48}]
set routing_share [expr {(0.7 + 0.85) / 2 * 0.95}]
set channel_straps 8.0
set sram_halo 20.0
set sram_back_halo 5.0
set register_band 40.0

# An SRAM's own registers, about 50 to 150 of 50 um2 each along a 600 to
# 1,600 um edge, fill a 20 um band at under 60%, and the channels beside
# the partition keep the rest of the width for wires: with 40 um bands the
# results ring's channel overflowed at its mouth (run 023).
set sram_register_band 20.0

# The result port's registers stand in a band along the core's bottom edge,
# over their pads; at 40 um it stood 40% full (run 023).
set result_port_band 25.0

# Placement of the SRAMs
# The columns beside the macro are 1,630 um high and hold two 784 um SRAMs
# each: the tile-row buffers TRB0 and TRB1 on the west, the model SRAMs on
# the east. Beside the partition, which with the accumulator strip is only
# 793 um high, stand the 596 um program SRAMs on the west, hung from the
# partition's top so that the strip runs under them, and the results ring
# and TRB2 on the east. With TRB0 and TRB1 there, every column beside the
# partition reached the core's bottom edge and closed the strip at both
# ends (run 023). The results ring stands on the core's bottom edge, and
# TRB2 on a corridor above it that lets the wires of the east side reach
# the strip; its top rises into the readout channel beyond the ring, east
# of the channel's busiest cut. With TRB2 down to the core's edge too, those
# wires ran down the gap outside the core (run 023). The order beside the
# partition runs from the partition outwards.
set macro_columns {
    west {u_trb0 u_trb1}
    east {u_model0 u_model1}
}
set partition_sides {
    west {u_ucode1 u_ucode0}
    east {u_results u_trb2}
}
set sram_corridor 50.0

# The wires of a channel are the SRAM's used pins, which the floorplan
# counts (140 on a 256 x 64 SRAM, 108 on a 256 x 48 one; the tied mask and
# BIST pins take short ties in the halo), and the wires that pass along it:
#   u_trb0/1: clock, reset, scan and test (10);
#   u_model0/1: the SPI target's and the registers' wires that come down the
#     column to the readout channel (60);
#   u_ucode0, u_trb2: clock, reset, scan and test (10);
#   u_ucode1: those, the instruction bus to the partition's west edge (42)
#     and the summing controls to the accumulator strip (25);
#   u_results: those, and the frame control's and pads' wires between the
#     model column and the result port (20).
# SRAMs stacked in a column share their write data and address, or run
# their wires the length of the other, so each counts its own pins. Side by
# side, the SRAMs face east on the left and west on the right: the outer
# SRAM beside the partition faces the inner one's back, with its narrow
# halo. An SRAM beside the partition stands at its top edge, on the core's
# bottom edge, or on the corridor.
set sram_plan {
    u_trb0 {faces east passing 10}
    u_trb1 {faces east passing 0}
    u_model0 {faces west passing 60}
    u_model1 {faces west passing 0}
    u_ucode0 {faces east passing 10 stands top}
    u_ucode1 {faces east passing 77 stands top}
    u_trb2 {faces west passing 10 stands corridor}
    u_results {faces west passing 30 stands bottom}
}

# Readout channel
# The channel between the macro's readout strip and the partition runs the
# whole width of the core, since the SRAMs beside the partition hang below
# it. Its
# busiest cut, at the partition's east edge, carries the model read data
# (128), TRB2's read data (64), its write data, address and strobes (75) and
# the SPI target's and registers' wires to the west (100): 367 wires. Metal3
# and Metal5 run east to west on a 0.42 um pitch. The loader's selection
# logic, about 50,000 um2, stands in the same cut and takes about half of
# Metal3 for its own wires (run 010), which leaves Metal5's 2.38 and half of
# Metal3's tracks per um, 3.04 at the 85% share, so the channel needs
# 121 um, the 4 um stacks of the TopMetal1 straps, one every 80 um, 5% more,
# and filled to 95% of the tracks as the SRAM channels are, 134 um. The
# channel is at least 140 um: at 120 um it overflowed at its east end (run
# 010), and at 139 um global routing found about 490 wires across its
# middle, the TRBs' shared write bus, the program writes, the sequencer's
# and registers' wires and the loader's own among them, and overflowed by
# a track in a dozen tiles there (run 023).
set readout_channel 140.0

# Channel mouths
# Where a channel beside the partition opens into the readout channel or the
# accumulator strip, all its wires turn at once, and the cells of the
# SRAM's register band there added their own pins: global routing overflowed
# by one to three tracks in those tiles (run 020). No cells stand in the
# mouth's last 40 um.
set channel_mouth 40.0

# Partition
# Its TopMetal2 fill keeps lanes for the chip's straps 40 um over its bottom
# edge and every 80 um above.
set partition_instance u_pe_array
set partition_strap_lane 40.0
# The partition's pins lie within 2 um of its edge; its metal fill keeps
# 2.5 um off the edge, and its top metals' fill 5 um. The core grid keeps
# 3 um off its outline on TopMetal1, the spacing that TopMetal1 fill needs
# (TM1Fil.c): a core strap 2 um inside its east edge stood 0.82 um from
# that fill (run 024).
set partition_pin_strip 2.0
set partition_grid_clearance 3.0

# Clock trunk
# A root buffer beside the CLK pad drives a trunk of double width and
# spacing on Metal1 to Metal5. One branch runs down the left column to the
# tree root under the readout strip, over the partition's clk pin; the
# other runs along the top margin above the macro's halo to a tap at the
# top of the right column, which clocks that column. Taps of their own
# drive the SRAMs' clock pins on trees ahead of the registers' trees, one
# for each group of SRAMs, beside them: the SRAMs hold their inputs 0.85 ns
# after the edge at the slow corner and take them up to 0.7 ns after it,
# and read out 5.2 ns after it, so an early clock mends their hold and gives
# the read paths time.
set clock_root_master sg13g2_buf_16
set clock_tap_master sg13g2_buf_16
set clock_trunk_ndr {Metal1:Metal5 *2}

# Clock balance
# The trees below the taps are built apart, so buffers ahead of the earlier
# taps bring each tree's registers to the latest one's mean arrival, and
# the SRAMs' trees 0.9 ns ahead of it, the lead that their hold asks for at
# the slow corner with a margin. The macro's clock pin is then delayed to
# its own insertion, 0.9 ns, ahead of the mean register arrival.
set clock_register_taps {clock_west clock_south clock_left clock_east}
set clock_sram_taps {clock_west_sram clock_south_sram clock_east_sram}
set clock_sram_lead 0.9
set clock_delay_master sg13g2_buf_4
set divider_buffer_cell u_clock_reset.u_div2_buffer.u_cell
set test_clock_muxes {u_clock_reset.u_sclk_mux.u_cell u_clock_reset.u_div2_mux.u_cell}
set pixel_clock_pin u_pixel_array/CLK

# The macro's clock pin leads the mean register arrival by its 0.9 ns
# insertion once routed. Routing slows its branch by about 0.15 ns more
# than the registers' trees (0.934 ns at the tree, 0.774 ns routed, run
# 023), and hold repair then padded the row address and strobe pins
# against the macro's 1.2 ns hold until ROW_RESET missed its 3.5 ns budget.
set pixel_clock_lead 1.05

# Clock trees
# The fanout limit of 8 holds on clock nets too, so no leaf drives more than
# 8 sinks.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_gate_master sg13g2_slgcp_1

# Scan
set scan_chains 2
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1

# Utilization
# The outline is sized so that the cells fill half of the core left by the
# macro, the SRAMs and their halos: 906,747 um2 of the chip's and the
# partition's cells, placed and repaired (run 020). The chip's own cells
# alone may fill at most half of what the partition leaves free too.
set utilization_target 50.0
set cell_area_estimate 906747.0
set utilization_max 50.0
