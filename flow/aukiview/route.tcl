# Detailed routing

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)

# Start only from global routes without overflow
# Detailed routing follows the guides that the global routing stage saved
# with its database, whose congested tiles that stage counted. A trial on
# congested routes has to be asked for by name.
set channel [open $report_dir/congestion_count.txt]
set overflow [string trim [read $channel]]
close $channel
if {![string is integer -strict $overflow]} { error "no count of congested tiles in $report_dir/congestion_count.txt" }
if {$overflow && !([info exists ::env(ROUTE_CONGESTED)] && [string is true -strict $::env(ROUTE_CONGESTED)])} {
    error "global routing overflows in $overflow tiles; see $report_dir/congestion_repair.rpt"
}
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route in detail on Metal1 to Metal5
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Cure the antenna violations that the wires left, and route the changes
# The global routes foretell few of them: long Metal3 runs into small gates
# show up only once the wires are drawn. The long address runs into TRB2's
# pins stayed in violation: the halo keeps diodes away from the pins, and a
# bridge keeps the SRAM's side under the limit only at a smaller margin, so
# later rounds take that margin, the last with diodes alone.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "route: round $round, $antennas antenna violations"
    if {!$antennas} break
    remove_fillers
    if {$round == 1} {
        repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    } elseif {$round == 2} {
        repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(BLOCK_ANTENNA_MARGIN)
    } else {
        repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(BLOCK_ANTENNA_MARGIN) -diode_only
    }
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}

# Count the router's markers and the antenna violations
set channel [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report_dir/antennas_route.rpt]

# Time the routed wires by their global routes
# Extraction stops on the open sensor supplies, whose pads are not yet
# joined to the macro's pins.
estimate_parasitics -global_routing
report_corners "route: routed"
puts "route: $markers router markers, $antennas antenna violations"

source $::env(FLOW_DIR)/save.tcl
