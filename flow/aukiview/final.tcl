# Extraction and the last repair

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)

source $::env(FLOW_DIR)/extract.tcl

# Route again the nets that the markers name, from their global routes
proc reroute_nets {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(REPORT_DIR)/final_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
}

extract_corners
report_corners "final: routed"

# Repair on the extracted wires and route the changed nets again
# The fillers come out first, so that new cells find room, and go back in
# ahead of the router, which leaves them clean.
set found [misses]
puts "final: $found misses of limits or margins"
if {$found} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $report_dir/final_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
    extract_corners
    report_corners "final: repaired"
    set found [misses]
    puts "final: $found misses left after the repair"
}

# Route the nets at the router's markers once more
lassign [router_markers $report_dir/final_drc.rpt] markers nets
puts "final: $markers router markers on [llength $nets] nets of the top"
if {$markers && [llength $nets]} {
    reroute_nets $nets
    extract_corners
    report_corners "final: rerouted"
    lassign [router_markers $report_dir/final_drc.rpt] markers nets
    puts "final: $markers router markers left"
}
set antennas [check_antennas -report_file $report_dir/antennas_left.rpt]
if {$antennas} {
    set pins [block_antenna_pins $report_dir/antennas_left.rpt]
    puts "final: $antennas antenna violations, [llength $pins] of them at block pins"
    antenna_eco $pins final $report_dir/final_route_drc.rpt
    extract_corners
    report_corners "final: antennas repaired"
    lassign [router_markers $report_dir/final_drc.rpt] markers nets
    set found [misses]
}
set antennas [check_antennas -report_file $report_dir/antennas_final.rpt]
puts "final: $antennas antenna violations"

source $::env(FLOW_DIR)/save.tcl
puts "final: $found timing misses, $markers router markers, $antennas antenna violations"
