# Floorplan

source $::env(FLOW_DIR)/load.tcl

# Channels in front of the SRAMs
set sram_depth [ord::dbu_to_microns [[[block_instance u_trb0] getMaster] getHeight]]
set channel_groups [concat [dict values $macro_columns] [dict get $partition_sides west] [dict get $partition_sides east]]
set channels {}
foreach units $channel_groups {
    lassign [channel_width $units] width wires
    dict set channels $units $width
    puts [format "floorplan: channel of %-18s %3d wires, %6.1f um" [join $units /] $wires $width]
}

# Die, core and rows
# A side column holds a stack of turned SRAMs and their channel. Beside the
# partition each side holds two turned SRAMs, the outer one's channel with
# the inner one's back halo, and the inner one's channel.
set partition_master [[ord::get_db] findMaster pe_array]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
lassign $pixel_size pixel_width pixel_height
set side_column [expr {$sram_depth + max([dict get $channels [dict get $macro_columns west]], [dict get $channels [dict get $macro_columns east]])}]
foreach side {west east} {
    lassign [dict get $partition_sides $side] inner outer
    set pair($side) [expr {2 * $sram_depth + [dict get $channels $outer] + $sram_back_halo + [dict get $channels $inner]}]
}
set core_needed [expr {max($pixel_width + 2 * $pixel_halo + 2 * $side_column, $partition_width + $pair(west) + $pair(east))}]
puts [format "floorplan: side columns %.1f um, beside the partition %.1f and %.1f um, core width %.1f um at least" \
    $side_column $pair(west) $pair(east) $core_needed]
# The core holds the stack in whole rows, with the strip under the partition
# in whole rows too, and the die adds the ring
set core_y0 [expr {$row_height * ceil($ring_depth / $row_height - 1e-9)}]
set strip_rows [expr {int(ceil($accumulator_strip / $row_height - 1e-9))}]
set stack [expr {$pixel_top_margin + $pixel_height + $readout_channel + $partition_height + $strip_rows * $row_height}]
set stack_rows [expr {int(ceil($stack / $row_height - 1e-9))}]
set die_height [expr {10.0 * ceil(($core_y0 + $stack_rows * $row_height + $ring_depth) / 10.0 - 1e-9)}]

# Widen the core to the utilization asked for
# The height is the stack of the macro, the readout channel, the partition
# and the strip; the width is what the channels need, or the width at which
# the cells fill half of the core left by the macro, the SRAMs and their
# halos, rounded to 10 um.
set core_height [expr {$die_height - 2 * $ring_depth}]
# An SRAM at the core's side or bottom edge keeps no halo beyond it.
set taken [expr {($pixel_width + 2 * $pixel_halo) * ($pixel_height + $pixel_top_margin)}]
set at_side [concat [dict values $macro_columns] [lindex [dict get $partition_sides west] 1] [lindex [dict get $partition_sides east] 1]]
foreach unit [dict keys $sram_plan] {
    set length [expr {[ord::dbu_to_microns [[[block_instance $unit] getMaster] getWidth]] + 2 * $sram_back_halo}]
    set depth [expr {$sram_depth + $sram_halo + $sram_back_halo}]
    if {$unit in [join $at_side]} { set depth [expr {$depth - $sram_back_halo}] }
    if {[dict exists $sram_plan $unit stands] && [dict get $sram_plan $unit stands] eq "bottom"} {
        set length [expr {$length - $sram_back_halo}]
    }
    set taken [expr {$taken + $length * $depth}]
}
set core_for_utilization [expr {(100.0 / $utilization_target * $cell_area_estimate + $taken) / $core_height}]
puts [format "floorplan: core width %.1f um for %.0f%% utilization of %.0f um2 of cells" \
    $core_for_utilization $utilization_target $cell_area_estimate]
set die_width [expr {max(10.0 * ceil(($core_needed + 2 * $ring_depth) / 10.0 - 1e-9), 10.0 * round(($core_for_utilization + 2 * $ring_depth) / 10.0))}]
set core_x0 [expr {$site_width * ceil($ring_depth / $site_width - 1e-9)}]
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
