# Final placement

source $::env(FLOW_DIR)/load.tcl

# Cap the density of the strip over the middle columns
# Each of the 224 clock gates clocks one register in every PE of its row, so
# the placer puts them all at the middle of the row. That strip filled to
# 81-94% against about 67% elsewhere, and the gated trees' nets ran over the
# routing capacity there (run 005).
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_pitch [expr {double([$core dx]) / 16}]
set centre [expr {[$core xMin] + 8 * $column_pitch}]
set strip [expr {$::env(CENTRE_STRIP_COLUMNS) * $column_pitch / 2}]

# Leave the register bands out of the cap. They hold their PE's flops at
# about 82%, which a cap over them would not let fit (GPL-0301).
set bands {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set bands [lsort -unique -integer -index 0 $bands]
set blockages {}
set bottom [$core yMin]
foreach band [concat $bands [list [list [$core yMax] [$core yMax]]]] {
    lassign $band band_bottom band_top
    if {$band_bottom > $bottom} {
        set blockage [odb::dbBlockage_create $block [expr {round($centre - $strip)}] $bottom \
            [expr {round($centre + $strip)}] $band_bottom]
        $blockage setMaxDensity $::env(CENTRE_STRIP_DENSITY)
        lappend blockages $blockage
    }
    set bottom [expr {max($bottom, $band_top)}]
}
puts "place: middle strip capped at $::env(CENTRE_STRIP_DENSITY)% in [llength $blockages] stretches between the bands"

# Hold the row-wide clock gates in the middle strip
# A gate whose registers span the row adds no wire wherever it stands in the
# row, so the placer left these gates beside their enable logic. With the
# gated row copies that logic drifted east, 147 gates gathered in one column
# outside the strip, and Metal5 ran over capacity there by 78 tracks.
set gate_width [[[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)] getWidth]
set row_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set xs {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend xs [lindex [[$iterm getInst] getLocation] 0]
        }
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs end] - [lindex $xs 0] > [$core dx] / 2} {
        lappend row_gates [list [lindex [$inst getLocation] 1] $inst]
    }
}

# Give each gate a slot in the strip, in order of height, two widths apart,
# and half a width clear of the TopMetal1 straps. Each strap joins every
# Metal1 rail under it by a stack of vias through Metal2 to Metal5, and with
# gates under the strap at x = 561 um the global routes ran 1 to 9 tracks
# over on Metal3 and Metal5 in the gcells beside it (run 033's record).
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set straps [lsort -unique $straps]
set slot_xs {}
for {set x [expr {round($centre - $strip + 0.5 * $gate_width)}]} {$x + $gate_width <= $centre + $strip} {incr x [expr {2 * $gate_width}]} {
    set clear 1
    foreach strap $straps {
        lassign $strap strap_left strap_right
        if {$x < $strap_right + $gate_width / 2 && $x + $gate_width > $strap_left - $gate_width / 2} {
            set clear 0
        }
    }
    if {$clear} {
        lappend slot_xs $x
    } else {
        incr x [expr {-$gate_width}]
    }
}
set slots [llength $slot_xs]
if {!$slots} {
    error "place: no slot in the middle strip lies clear of the straps"
}
set index 0
foreach entry [lsort -integer -index 0 $row_gates] {
    lassign $entry y inst
    set x [lindex $slot_xs [expr {$index % $slots}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
puts "place: [llength $row_gates] row-wide clock gates held in $slots slots of the middle strip"

# Place again, timing driven, now that the chains are joined
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
foreach entry $row_gates {
    [lindex $entry 1] setPlacementStatus PLACED
}

# Free the scan enable from its case analysis while the design is buffered
# and repaired, because a net held constant keeps all its loads, and this
# one reaches every flop and clock gate
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Put a buffer on each port that switches
# Without them, 27 inputs and outputs met a register pin straight (run 004),
# and the top's wires would then load the partition's cells.
buffer_ports

# Repair slew, load and fanout
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, without the cap, which the legalizer would take as a full blockage
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

source $::env(FLOW_DIR)/save.tcl
