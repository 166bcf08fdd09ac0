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

# Close Metal5 over the readout strip
# The macro leaves Metal5 open over its readout strip, whose ends the halo
# closes, and global routing took wires from the readout channel over the
# strip and out through the halo. No signal should cross the sensor's
# readout in any case.
odb::dbObstruction_create $block [$tech findLayer Metal5] [um $pixel_x] [um $pixel_y] \
    [um $pixel_x1] [um [expr {$pixel_y + $readout_strip}]]

# Keep cells a routing tile clear of the halo's sides
# A cell against the halo has pins in global routing tiles that the halo
# closes, and its wires were routed through the halo.
set tile_margin 10.0
odb::dbBlockage_create $block [um [expr {$pixel_x - $pixel_halo - $tile_margin}]] [um $pixel_y] \
    [um [expr {$pixel_x - $pixel_halo}]] [um $halo_top]
odb::dbBlockage_create $block [um [expr {$pixel_x1 + $pixel_halo}]] [um $pixel_y] \
    [um [expr {$pixel_x1 + $pixel_halo + $tile_margin}]] [um $halo_top]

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

# Beside the partition: the outer SRAMs stand at the core's edges. On the
# right the results ring is the inner one, so that its channel opens
# straight into the accumulator strip that writes it and the port that
# reads it, while TRB2's channel opens into the readout channel. The left
# side's spare width goes to its two channels alike; the right side's goes
# to the ring's channel, whose mouth at the partition's corner takes every
# wire of the ring and its band at once, and overflowed in global routing.
set left_spare [expr {($partition_x - $core_x0 - $left_pair) / 2}]
set right_spare [expr {$core_x1 - $partition_x1 - $right_pair}]
if {min($left_spare, $right_spare) < 0} { error "the SRAM channels beside the partition do not fit" }
set trb1_x [expr {$core_x0 + $sram_w + [dict get $channels u_trb0] + $sram_back_halo + $left_spare}]
set results_x [expr {$partition_x1 + [dict get $channels u_results] + $right_spare}]
set trb1_x [expr {$core_x0 + [snap [expr {$trb1_x - $core_x0}] $site_width]}]
set results_x [expr {$core_x0 + [snap [expr {$results_x - $core_x0}] $site_width]}]
set trb2_x [expr {$core_x1 - $sram_w}]

# The tile-row buffers hang from the partition's top edge, so that the
# readout channel runs across the whole core above them; the results ring
# stands on the accumulator strip near the result pads
foreach {unit x align} [list \
        u_trb0 $core_x0 top \
        u_trb1 $trb1_x top \
        u_results $results_x bottom \
        u_trb2 $trb2_x top] {
    set inst [block_instance $unit]
    set length [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set y [expr {$align eq "top" ? $partition_top - $length : $core_y0}]
    place_at $inst $x $y [dict get $turn [dict get $sram_plan $unit faces]]
}
foreach {unit from to} [list \
        u_trb0 [expr {$core_x0 + $sram_w}] [expr {$trb1_x - $sram_back_halo}] \
        u_trb1 [expr {$trb1_x + $sram_w}] $partition_x \
        u_results $partition_x1 $results_x \
        u_trb2 [expr {$results_x + $sram_w + $sram_back_halo}] $trb2_x] {
    puts [format "macros: channel of %-10s %6.1f um, %6.1f um needed" $unit [expr {$to - $from}] [dict get $channels $unit]]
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

# Keep the placer out of the channels beside the partition past the
# register bands, so that their width is left to the wires
foreach {unit neighbour} {u_trb0 u_trb1 u_trb1 u_pe_array u_results u_pe_array u_trb2 u_results} {
    set box [[block_instance $unit] getBBox]
    set other [[block_instance $neighbour] getBBox]
    set reach [expr {$sram_halo + $register_band}]
    set back [expr {$neighbour eq "u_pe_array" ? 0.0 : $sram_back_halo}]
    if {[dict get $sram_plan $unit faces] eq "east"} {
        set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $reach}]
        set x1 [expr {[ord::dbu_to_microns [$other xMin]] - $back}]
    } else {
        set x0 [expr {[ord::dbu_to_microns [$other xMax]] + $back}]
        set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $reach}]
    }
    if {$x1 - $x0 < $site_width} continue
    set blockage [odb::dbBlockage_create $block [um $x0] [$box yMin] [um $x1] [$box yMax]]
    $blockage setSoft
    puts [format "macros: %5.1f um of the channel of %s kept for wires" [expr {$x1 - $x0}] $unit]
}

# Rows under the macros
# A 1 um margin keeps the rails off the macros' edges while the row under the
# readout strip stays.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
