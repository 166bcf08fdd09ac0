# Global routing

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement
report_corners "route: placed"

# Route globally, with the reserve at which the channels were sized
# Metal4 and Metal5 reach no cell pins, so global routing may fill more of
# them. With 0.3 on every layer, the readout channel's middle and the mouths
# of the left channels overflowed by one or two tracks a tile.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Clear the congestion reports of an earlier run, since global routing
# writes none when no tile is congested
file delete -force $report_dir/congestion_route.rpt $report_dir/congestion_repair.rpt $report_dir/congestion_count.txt

# Routing stopped early after 13 of its 50 rounds, with 71 tracks over in
# single tiles and falling (run 023), so every round is asked for.
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report_dir/congestion_route.rpt -verbose

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
estimate_parasitics -global_routing
report_corners "route: global"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 100 -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "route: repaired"

# Count the congested tiles that the detailed routing stage starts from
set overflow 0
if {[file exists $report_dir/congestion_repair.rpt]} {
    set channel [open $report_dir/congestion_repair.rpt]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
set channel [open $report_dir/congestion_count.txt w]
puts $channel $overflow
close $channel
puts "route: $overflow congested global routing tiles"

# Put diodes where the global routes break the antenna rules
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# Fill the rows before detailed routing, so that the router sees the fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source $::env(FLOW_DIR)/save.tcl
