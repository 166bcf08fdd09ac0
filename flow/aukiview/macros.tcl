# Macro placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {$step * floor($value / $step + 1e-9)} }

# Place one instance with its lower left corner at x y
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-22s %-5s at %8.2f %8.2f  %7.2f x %7.2f" [$inst getName] $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}

# Keep cells out of a box, and wiring too on the layers given
proc keep_out {x0 y0 x1 y1 layers} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
    foreach name $layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [um $x0] [um $y0] [um $x1] [um $y1]
    }
}

# Pixel array, centred left to right, 30 um under the core's top edge
set pixel [block_instance $pixel_instance]
set pixel_w [ord::dbu_to_microns [[$pixel getMaster] getWidth]]
set pixel_h [ord::dbu_to_microns [[$pixel getMaster] getHeight]]
set pixel_x [expr {$core_x0 + [snap [expr {($core_width - $pixel_w) / 2}] $site_width]}]
set pixel_y [expr {$core_y1 - $pixel_top_margin - $pixel_h}]
place_at $pixel $pixel_x $pixel_y R0

# Pixel array halo on the left, top and right
# The readout strip's edge stays open for the capture registers. The top
# layers are kept out only beside the macro itself: sensor supplies will
# cross the top halo on TopMetal2, and the core ring passes its corners.
set signal_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set pixel_x1 [expr {$pixel_x + $pixel_w}]
set pixel_y1 [expr {$pixel_y + $pixel_h}]
set halo_top [expr {$pixel_y1 + $pixel_halo}]
keep_out [expr {$pixel_x - $pixel_halo}] $pixel_y $pixel_x $halo_top $signal_metals
keep_out $pixel_x1 $pixel_y [expr {$pixel_x1 + $pixel_halo}] $halo_top $signal_metals
keep_out $pixel_x $pixel_y1 $pixel_x1 $halo_top [concat $signal_metals TopMetal1]
foreach layer {TopMetal1 TopMetal2} {
    foreach {x0 x1} [list [expr {$pixel_x - $pixel_halo}] $pixel_x $pixel_x1 [expr {$pixel_x1 + $pixel_halo}]] {
        odb::dbObstruction_create $block [$tech findLayer $layer] [um $x0] [um $pixel_y] [um $x1] [um $pixel_y1]
    }
}

# Partition, centred under the readout channel
set partition [block_instance $partition_instance]
set partition_w [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set partition_h [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set partition_x [expr {$core_x0 + [snap [expr {($core_width - $partition_w) / 2}] $site_width]}]
set partition_top [expr {$core_y0 + [snap [expr {$pixel_y - $readout_channel - $core_y0}] $row_height]}]
set partition_y [expr {$partition_top - $partition_h}]
if {$partition_y < $core_y0} { error "the partition does not fit under the readout channel" }
place_at $partition $partition_x $partition_y R0

# SRAM columns
# The SRAMs' pins lie along one long edge. R90 turns that edge to the east,
# R270 to the west.
set turn {east R90 west R270}
set sram_w [ord::dbu_to_microns [[[block_instance u_trb0] getMaster] getHeight]]
set partition_x1 [expr {$partition_x + $partition_w}]

# Beside the partition the two SRAMs of each side share the free width
# equally between the channel in front of the outer one's pins and the gap
# in front of the inner one's pins
set gap [expr {($partition_x - $core_x0 - 2 * $sram_w) / 2}]
if {$gap - $sram_halo - $sram_back_halo < $sram_halo} { error "no room for the read registers beside the partition" }
set inner_west [expr {$partition_x - $gap - $sram_w}]
set inner_east [expr {$partition_x1 + $gap}]

# Beside the macro: stacked upwards from its bottom edge
foreach {column x units} [list \
        macro_west $core_x0 {u_ucode0 u_ucode1} \
        macro_east [expr {$core_x1 - $sram_w}] {u_model0 u_model1}] {
    set y $pixel_y
    foreach unit $units {
        set inst [block_instance $unit]
        set length [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        place_at $inst $x $y [dict get $turn [dict get $sram_plan $unit faces]]
        set y [expr {$y + $length + 2 * $sram_back_halo}]
    }
}

# Beside the partition: the tile-row buffers hang from the readout channel,
# the results ring stands on the accumulator strip near the result pads
set hang [expr {$pixel_y - $sram_back_halo}]
foreach {unit x align} [list \
        u_trb0 $core_x0 top \
        u_trb1 $inner_west top \
        u_trb2 $inner_east top \
        u_results [expr {$core_x1 - $sram_w}] bottom] {
    set inst [block_instance $unit]
    set length [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set y [expr {$align eq "top" ? $hang - $length : $core_y0}]
    place_at $inst $x $y [dict get $turn [dict get $sram_plan $unit faces]]
}

# SRAM halos, wide on the pin side
foreach unit [dict keys $sram_plan] {
    set box [[block_instance $unit] getBBox]
    set west [expr {[dict get $sram_plan $unit faces] eq "west" ? $sram_halo : $sram_back_halo}]
    set east [expr {[dict get $sram_plan $unit faces] eq "east" ? $sram_halo : $sram_back_halo}]
    set x0 [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $west)}]
    set y0 [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $sram_back_halo)}]
    set x1 [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $east)}]
    set y1 [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $sram_back_halo)}]
    keep_out $x0 $y0 $x1 $y1 {}
}

# Rows under the macros
# A 1 um margin keeps the rails off the macros' edges while the row under the
# readout strip stays.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
