# Global and detailed routing

source $::env(FLOW_DIR)/load_corners.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement
report_corners "route: placed"

# Put a diode on each data input, beside its buffer
# The top reaches these pins over its own wires, and the partition's
# abstract carries no antenna values, so the top's own check cannot see
# them. The clock input is left to the tree's root buffer.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    $diode setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "route: $diodes diodes on the data inputs"

# Stop where the global routes run over the capacity of any gcell edge
# The router writes its congestion report only when some edge runs over, so
# a missing report counts as none.
proc stop_on_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
            incr overflow $tracks
        }
        close $channel
    }
    puts "route: global routes over capacity by $overflow tracks"
    if {$overflow} {
        error "route: global routes run over capacity by $overflow tracks, see $report"
    }
}

# Route globally, with a smaller reserve on the horizontal layers
# The row broadcasts, the gated clock rows and the PE read muxes make the
# horizontal demand about three times the vertical one. With 0.3 on every
# layer, Metal3 and Metal5 ran over on 2,670 gcell edges behind the tree,
# while Metal2 and Metal4 stayed under 40% full (run 004).
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/congestion_route.rpt $report_dir/congestion_repair.rpt
global_route -congestion_report_file $report_dir/congestion_route.rpt -verbose
stop_on_overflow $report_dir/congestion_route.rpt

# Repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
report_corners "route: global"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
stop_on_overflow $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "route: repaired"

# Put diodes where the global routes break the antenna rules
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Fill the rows before detailed routing, so that the router sees the fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Keep the partition's wires out of the pin strip, but for a lane at each pin
# The top reaches the pins through the strip, and the abstract shows every
# wire there as an obstruction. With the gated rows the router ran Metal4
# along the south edge from sum_count pins, and the top's wires to six pins
# broke the spacing rule against those wires.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr {round($::env(PIN_STRIP) * $micron)}]
set lane [expr {round($::env(PIN_LANE) * $micron)}]
set sides [list \
    south [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $strip}]] \
    north [list [$die xMin] [expr {[$die yMax] - $strip}] [$die xMax] [$die yMax]] \
    west [list [$die xMin] [$die yMin] [expr {[$die xMin] + $strip}] [$die yMax]] \
    east [list [expr {[$die xMax] - $strip}] [$die yMin] [$die xMax] [$die yMax]]]
set strip_obstructions {}
foreach {side box} $sides {
    lassign $box x0 y0 x1 y1
    set along [expr {$side in {south north}}]
    set gaps {}
    foreach bterm [$block getBTerms] {
        set pin [$bterm getBBox]
        if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
        if {$along} {
            lappend gaps [list [expr {[$pin xMin] - $lane}] [expr {[$pin xMax] + $lane}]]
        } else {
            lappend gaps [list [expr {[$pin yMin] - $lane}] [expr {[$pin yMax] + $lane}]]
        }
    }
    set from [expr {$along ? $x0 : $y0}]
    set end [expr {$along ? $x1 : $y1}]
    foreach gap [concat [lsort -integer -index 0 $gaps] [list [list $end $end]]] {
        lassign $gap gap_from gap_to
        if {$gap_from > $from} {
            foreach name {Metal2 Metal3 Metal4 Metal5} {
                if {$along} {
                    lappend strip_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $from $y0 $gap_from $y1]
                } else {
                    lappend strip_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x0 $from $x1 $gap_from]
                }
            }
        }
        set from [expr {max($from, $gap_to)}]
    }
}
puts "route: [llength $strip_obstructions] obstructions in the pin strip"

# Route in detail up to Metal5, and count what the router's checker finds
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
foreach obstruction $strip_obstructions {
    odb::dbObstruction_destroy $obstruction
}
set markers [count_markers $report_dir/route_drc_check.rpt]
set antennas [check_antennas -report_file $report_dir/antennas_route.rpt]
puts "route: $markers router markers, $antennas antenna violations"

source $::env(FLOW_DIR)/save.tcl
