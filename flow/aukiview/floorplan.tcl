# Floorplan

source $::env(FLOW_DIR)/load.tcl

# Channels in front of the SRAMs
set sram_depth [ord::dbu_to_microns [[[block_instance u_trb0] getMaster] getHeight]]
set channels {}
foreach units {{u_ucode0 u_ucode1} {u_model0 u_model1} u_trb0 u_trb1 u_trb2 u_results} {
    lassign [channel_width $units] width wires
    dict set channels $units $width
    puts [format "floorplan: channel of %-18s %3d wires, %6.1f um" [join $units /] $wires $width]
}

# Die, core and rows
# A side column holds a turned program or model SRAM and its channel. Beside
# the partition each side holds two turned SRAMs, the outer one's channel
# with the inner one's back halo, and the inner one's channel: TRB0 and TRB1
# on the left, the results ring and TRB2 on the right.
set partition_master [[ord::get_db] findMaster pe_array]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
lassign $pixel_size pixel_width pixel_height
set side_column [expr {$sram_depth + max([dict get $channels {u_ucode0 u_ucode1}], [dict get $channels {u_model0 u_model1}])}]
set left_pair [expr {2 * $sram_depth + [dict get $channels u_trb0] + $sram_back_halo + [dict get $channels u_trb1]}]
set right_pair [expr {2 * $sram_depth + [dict get $channels u_results] + [dict get $channels u_trb2] + $sram_back_halo}]
set core_needed [expr {max($pixel_width + 2 * $pixel_halo + 2 * $side_column, $partition_width + 2 * max($left_pair, $right_pair))}]
puts [format "floorplan: side columns %.1f um, beside the partition %.1f and %.1f um, core width %.1f um at least" \
    $side_column $left_pair $right_pair $core_needed]
set die_width [expr {$core_needed + 2 * $ring_depth}]
set die_height [expr {$pixel_top_margin + $pixel_height + $readout_channel + $partition_height \
    + $accumulator_strip + 2 * $ring_depth}]
set die_width [expr {10.0 * ceil($die_width / 10.0 - 1e-9)}]
set die_height [expr {10.0 * ceil($die_height / 10.0 - 1e-9)}]
set core_x0 [expr {$site_width * ceil($ring_depth / $site_width - 1e-9)}]
set core_y0 [expr {$row_height * ceil($ring_depth / $row_height - 1e-9)}]
set core_sites [expr {int(($die_width - $ring_depth - $core_x0) / $site_width + 1e-9)}]
set core_rows [expr {int(($die_height - $ring_depth - $core_y0) / $row_height + 1e-9)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
    $die_width $die_height $core_width $core_height $core_rows $core_sites]

# Tracks on the cells' grid
# The kit's pitches put every other track off the cells' pins, so the signal
# layers take the site width (0.48 um) across and the pin pitch (0.42 um)
# along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Macros and pads
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pads.tcl

# Scan flops in place of plain flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Power grid
source $::env(FLOW_DIR)/power.tcl

source $::env(FLOW_DIR)/save.tcl
