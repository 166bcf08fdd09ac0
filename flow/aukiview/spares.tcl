# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set group_count $::env(SPARE_GROUPS)
set spacing [ord::microns_to_dbu $::env(SPARE_SPACING)]
set bin [ord::microns_to_dbu $::env(SPARE_BIN)]

# Group contents, by row, with the tie cell that holds each row's inputs
# Every input is held low: the gates then drive a constant, and the flop
# sits in reset with its clock low. A row's tie drives at most the
# library's fanout limit of 8 pins.
set spare_rows {
    {inv sg13g2_inv_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 a21oi sg13g2_a21oi_1 gate_tie sg13g2_tielo}
    {mux2 sg13g2_mux2_1 buf sg13g2_buf_4 flop sg13g2_dfrbp_1 flop_tie sg13g2_tielo}
}

# Count the chip's placed cells in square bins over the core
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {[dict exists $counts $key]} {
        lassign [dict get $counts $key] count sum_x sum_y
        dict set counts $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
        dict set counts $key [list 1 $x $y]
    }
}

# Collect what a group must stay clear of: macros, the partition, and every
# blockage, the halos and the channel mouths among them
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keep_out [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    lappend keep_out [$blockage getBBox]
}
proc clear_of {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 0 }
    }
    return 1
}

# Pick the densest bins, each group at the centroid of its bin's cells
# A group spans about 20 um over two rows. Its centre keeps 20 um from every
# macro and blockage, so that legalization seats it in one piece.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set reach [ord::microns_to_dbu 20.0]
set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $counts { list $key {*}$value }]]
set centres {}
foreach entry $ranked {
    lassign $entry key count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {![clear_of [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}] $keep_out]} continue
    set near 0
    foreach centre $centres {
        if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < $spacing} { set near 1; break }
    }
    if {$near} continue
    lappend centres [list $x $y $count]
    if {[llength $centres] == $group_count} break
}
if {[llength $centres] < $group_count} {
    error "spares: only [llength $centres] of $group_count group places clear of blockages at $::env(SPARE_SPACING) um apart"
}

# Make each group at its centre, in the region that holds the point if any
# The cells stand where the placer would have put them; legalization
# seats them with the rest. The flops are held from the start too: their
# clock pins sit on a tie, never on a net that the tree builder is given,
# so it never meets them (ODB-0370 stops it at a held flop that it must
# connect).
set made 0
set group 0
foreach centre $centres {
    lassign $centre x y count
    set region "NULL"
    foreach candidate [$block getRegions] {
        foreach box [$candidate getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set region $candidate }
        }
    }
    set prefix [format "spare_%02d" $group]
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    foreach row $spare_rows {
        set cells {}
        set width 0
        foreach {kind master_name} $row {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            if {$inst eq "NULL"} { error "spares: ${prefix}_$kind exists already" }
            lappend cells $kind $inst
            incr width [$master getWidth]
        }
        set cell_x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]

        # Tie every input of the row to the row's tie cell
        set tie [lindex $cells end]
        set tie_net [odb::dbNet_create $block ${prefix}_[lindex $cells end-1]_net]
        [$tie findITerm L_LO] connect $tie_net
        foreach {kind inst} $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie_net }
            }
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            if {$region ne "NULL"} { $region addInst $inst }
            incr cell_x [[$inst getMaster] getWidth]
            $inst setDoNotTouch 1
            incr made
        }
        $tie_net setDoNotTouch 1
        incr row_y $row_height
    }
    puts [format "spares: %s at %8.1f %8.1f um, %4d cells in its %.0f um bin%s" $prefix \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count [ord::dbu_to_microns $bin] \
        [expr {$region eq "NULL" ? "" : ", region [$region getName]"}]]
    incr group
}
puts "spares: $made cells in $group groups, every one dont_touch"
