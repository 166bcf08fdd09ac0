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

# The core width is the macro (1,440 um), its two 30 um halos and a 250 um
# column on each side for a turned program or model SRAM with its logic.
# The height is the 30 um top margin, the macro (1,600 um), the 120 um
# readout channel, the partition and the 150 um accumulator strip; the
# floorplan takes the partition's height from its abstract. The die adds the
# ring on every side, and the core then takes the whole sites and rows that
# fit inside it.
set side_column 250.0
set readout_channel 120.0
set accumulator_strip 150.0
set site_width 0.48
set row_height 3.78

# Pixel array
set pixel_instance u_pixel_array
set pixel_halo 30.0
set pixel_top_margin 30.0
set pixel_size {1440.0 1600.0}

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

# SRAM placement: the side that each SRAM's pins face. The halo is wide on
# the pin side, where the read registers and the pin wiring need room, and
# narrow on the other sides.
set sram_plan {
    u_ucode0 {faces east}
    u_ucode1 {faces east}
    u_model0 {faces west}
    u_model1 {faces west}
    u_trb0 {faces east}
    u_trb1 {faces east}
    u_trb2 {faces west}
    u_results {faces west}
}
set sram_halo 20.0
set sram_back_halo 5.0

# Partition
set partition_instance u_pe_array

# Scan
set scan_chains 2
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1

# Utilization of the core less the macro, the SRAMs, the partition and the
# halos
set utilization_max 50.0
