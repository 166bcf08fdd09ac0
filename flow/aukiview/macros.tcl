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

# Partition under the readout channel
# The width beside the partition that neither side's SRAMs and channels
# need goes to the results ring's channel, whose mouth at the partition's
# corner takes the ring's read and write wires at once: with half of it,
# that mouth overflowed by a track or two in 20 tiles, while the program
# SRAM's channel held at its own need (run 023).
set partition [block_instance $partition_instance]
set partition_w [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set partition_h [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set side_spare [expr {$core_width - $partition_w - $pair(west) - $pair(east)}]
if {$side_spare < 0} { error "the SRAM channels beside the partition do not fit" }
set east_spare $side_spare
set partition_x [expr {$core_x0 + [snap [expr {$pair(west) + $side_spare - $east_spare}] $site_width]}]
set partition_y [expr {$core_y0 + $row_height * ceil($accumulator_strip / $row_height - 1e-9)}]
set partition_top [expr {$partition_y + $partition_h}]
if {$pixel_y - $partition_top < $readout_channel - 1e-6} { error "the readout channel is narrower than $readout_channel um" }
place_at $partition $partition_x $partition_y R0

# Keep the top's wires off the partition's edge strip
# The partition's abstract leaves the strip between its edge and its core
# open on some layers, and the router ran the top's wires there up to
# 2.9 um in on Metal1, where the partition's own fill begins 2.5 um in
# (run 024). The partition has no pins on Metal1, Metal2 or Metal5, which
# are closed over the whole outline; its pins on Metal3 and Metal4 lie in a
# 2 um strip along its edges, so those layers are closed inside that strip,
# which keeps the top's wires more than the fill's 0.42 um clearance from
# it.
set partition_box [list $partition_x $partition_y [expr {$partition_x + $partition_w}] $partition_top]
foreach layer {Metal1 Metal2 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap v $partition_box {um $v}]
}
lassign $partition_box bx0 by0 bx1 by1
foreach layer {Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [um [expr {$bx0 + $partition_pin_strip}]] \
        [um [expr {$by0 + $partition_pin_strip}]] [um [expr {$bx1 - $partition_pin_strip}]] [um [expr {$by1 - $partition_pin_strip}]]
}

# SRAM columns
# The SRAMs' pins lie along one long edge. R90 turns that edge to the east,
# R270 to the west.
set turn {east R90 west R270}
set sram_w [ord::dbu_to_microns [[[block_instance u_trb0] getMaster] getHeight]]
set partition_x1 [expr {$partition_x + $partition_w}]

# Beside the macro: stacked upwards from its bottom edge
foreach {side x} [list west $core_x0 east [expr {$core_x1 - $sram_w}]] {
    set y $pixel_y
    foreach unit [dict get $macro_columns $side] {
        set inst [block_instance $unit]
        set length [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        place_at $inst $x $y [dict get $turn [dict get $sram_plan $unit faces]]
        set y [expr {$y + $length + 2 * $sram_back_halo}]
    }
}

# Beside the partition: the outer SRAMs stand at the core's edges and the
# inner ones with their channels next to the partition. On the east the
# results ring is the inner one, so that its channel opens straight into
# the accumulator strip that writes it and the port that reads it, while
# TRB2's channel opens into the readout channel.
lassign [dict get $partition_sides west] west_inner west_outer
lassign [dict get $partition_sides east] east_inner east_outer
set west_inner_x [expr {$core_x0 + $sram_w + [dict get $channels $west_outer] + $sram_back_halo}]
set west_inner_x [expr {$core_x0 + $site_width * ceil(($west_inner_x - $core_x0) / $site_width - 1e-9)}]
set east_inner_x [expr {$partition_x1 + [dict get $channels $east_inner] + $core_x1 - $partition_x1 - $pair(east)}]
set east_inner_x [expr {$core_x0 + [snap [expr {$east_inner_x - $core_x0}] $site_width]}]
foreach {unit x} [list $west_outer $core_x0 $west_inner $west_inner_x $east_inner $east_inner_x $east_outer [expr {$core_x1 - $sram_w}]] {
    set inst [block_instance $unit]
    set length [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set y [dict get [list top [expr {$partition_top - $length}] bottom $core_y0 corridor [expr {$core_y0 + $sram_corridor}]] \
        [dict get $sram_plan $unit stands]]
    place_at $inst $x $y [dict get $turn [dict get $sram_plan $unit faces]]
}

# Pair each SRAM beside the partition with what its channel faces
set facing [list $west_outer $west_inner $west_inner $partition_instance \
    $east_inner $partition_instance $east_outer $east_inner]
foreach {unit neighbour} $facing {
    set box [[block_instance $unit] getBBox]
    set other [[block_instance $neighbour] getBBox]
    set back [expr {$neighbour eq $partition_instance ? 0.0 : $sram_back_halo}]
    set width [expr {[dict get $sram_plan $unit faces] eq "east" ? [$other xMin] - [$box xMax] : [$box xMin] - [$other xMax]}]
    puts [format "macros: channel of %-10s %6.1f um, %6.1f um needed" $unit [expr {[ord::dbu_to_microns $width] - $back}] [dict get $channels $unit]]
}

# SRAM halos, wide on the pin side
# No Metal1 runs over the pin-side halo: a tie's wire that crossed it on
# Metal1 dropped its via beside the SRAM's pins, less than a Metal2 space
# from the next pin's wire (run 024).
set wire_only {}
foreach unit [dict keys $sram_plan] {
    set box [[block_instance $unit] getBBox]
    set west [expr {[dict get $sram_plan $unit faces] eq "west" ? $sram_halo : $sram_back_halo}]
    set east [expr {[dict get $sram_plan $unit faces] eq "east" ? $sram_halo : $sram_back_halo}]
    set x0 [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $west)}]
    set y0 [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $sram_back_halo)}]
    set x1 [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $east)}]
    set y1 [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $sram_back_halo)}]
    keep_out $x0 $y0 $x1 $y1 {}
    set pin_x [expr {$west == $sram_halo ? $x0 : [ord::dbu_to_microns [$box xMax]]}]
    odb::dbObstruction_create $block [$tech findLayer Metal1] [um $pin_x] [um $y0] \
        [um [expr {$pin_x + $sram_halo}]] [um $y1]
}

# Keep the placer out of the channels beside the partition past the
# register bands, so that their width is left to the wires
foreach {unit neighbour} $facing {
    set box [[block_instance $unit] getBBox]
    set other [[block_instance $neighbour] getBBox]
    set reach [expr {$sram_halo + $sram_register_band}]
    set back [expr {$neighbour eq $partition_instance ? 0.0 : $sram_back_halo}]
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

# Keep cells out of the channels' mouths
# A channel opens into the readout channel at the partition's top, and one
# beside the partition into the accumulator strip at its bottom corner too,
# where the strip's cells are kept back from the corner as well.
foreach {unit neighbour} $facing {
    set box [[block_instance $unit] getBBox]
    set other [[block_instance $neighbour] getBBox]
    if {[dict get $sram_plan $unit faces] eq "east"} {
        set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
        set x1 [ord::dbu_to_microns [$other xMin]]
    } else {
        set x0 [ord::dbu_to_microns [$other xMax]]
        set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo}]
    }
    set y1 [expr {min($partition_top, [ord::dbu_to_microns [$box yMax]])}]
    set mouths [list [list [expr {$y1 - $channel_mouth}] $y1]]
    if {$neighbour eq $partition_instance} {
        lappend mouths [list [expr {$partition_y - $channel_mouth / 2}] [expr {$partition_y + $channel_mouth}]]
    }
    foreach mouth $mouths {
        lassign $mouth y0 y1
        odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
        lappend wire_only [list $x0 $y0 $x1 $y1]
        puts [format "macros: mouth of the channel of %-10s %6.1f to %6.1f um, %6.1f to %6.1f um" $unit $x0 $x1 $y0 $y1]
    }
}

# The columns beside the macro open into the readout channel at the macro's
# bottom edge; their mouths keep no cells either, nor does the corner under
# the macro's side halo, where the channel's wires turn under tiles that
# the halo partly closes (run 024).
foreach {side units} $macro_columns {
    set box [[block_instance [lindex $units 0]] getBBox]
    if {$side eq "west"} {
        set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
        set x1 [expr {$pixel_x - $pixel_halo - $tile_margin}]
        set corner [list $x1 [expr {$pixel_y - $channel_mouth / 2}] $pixel_x $pixel_y]
    } else {
        set x0 [expr {$pixel_x1 + $pixel_halo + $tile_margin}]
        set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo}]
        set corner [list $pixel_x1 [expr {$pixel_y - $channel_mouth / 2}] $x0 $pixel_y]
    }
    set y0 [expr {$pixel_y - $channel_mouth / 2}]
    set y1 [expr {$pixel_y + $channel_mouth}]
    foreach area [list [list $x0 $y0 $x1 $y1] $corner] {
        lassign $area ax0 ay0 ax1 ay1
        odb::dbBlockage_create $block [um $ax0] [um $ay0] [um $ax1] [um $ay1]
        lappend wire_only $area
    }
    puts [format "macros: mouth of the %s column's channel %6.1f to %6.1f um, %6.1f to %6.1f um" $side $x0 $x1 $y0 $y1]
}

# Rows under the macros
# A 1 um margin keeps the rails off the macros' edges while the row under the
# readout strip stays.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Take the rows out of the channels' mouths
# No cell stands there, but the rails drew the TopMetal1 straps' via stacks
# down through Metal2 and Metal4, and the wires leaving the results ring
# overflowed global routing on the strap columns at its mouth, where two
# tracks in three were closed (run 023). The SRAMs' pin-side halos keep
# their rows: without the rails there the router ran Metal1 across the
# halo and reached the pins with short Metal2 jogs, too near the
# neighbouring pins' wires (run 023).
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [um $y1] || [$box yMax] <= [um $y0] || [$box xMax] <= [um $x0] || [$box xMin] >= [um $x1]} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set sites [$row getSiteCount]
        set before [expr {max(0, ([um $x0] - $row_x) / $step)}]
        set after [expr {min($sites, ([um $x1] - $row_x + $step - 1) / $step)}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$before > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $before $step
        }
        if {$after < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$row_x + $after * $step}] $row_y $orient HORIZONTAL \
                [expr {$sites - $after}] $step
        }
        incr cut
    }
    return $cut
}
# Take out the row right under the macro too
# Its upper rail runs along the macro's edge, where the straps, which stop
# short of the edge, drop no via onto it: fed only from its ends, it sank
# 43 mV, 3.6% of VDD, across the macro's whole width (run 024).
lappend wire_only [list [expr {$pixel_x - $pixel_halo}] [expr {$pixel_y - $row_height + 0.01}] \
    [expr {$pixel_x1 + $pixel_halo}] [expr {$pixel_y - 0.01}]]
set cut 0
foreach area $wire_only {
    incr cut [cut_rows_in {*}$area]
}
puts "macros: $cut rows cut in the channels' mouths"
