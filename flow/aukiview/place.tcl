# Placement

source $::env(FLOW_DIR)/load.tcl

# Apply the layout tool's own placement settings, where a hook gives them
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
    source $::env(PLACE_HOOK)
}

# Keep the registers of the SRAMs, the readout strip and the load bus at
# their pins, and the accumulators and the result port in their strips
source $::env(FLOW_DIR)/regions.tcl

# Take out the buffers of synthesis, which were chosen before the cells had
# places; the wrappers' own cells stay
set_dont_touch [get_cells *u_cell]
remove_buffers

# Estimate the forwarded clocks before timing drives the placer
# With ideal clocks the result port misses by the forwarded clock's pad
# delay, and the timing-driven placer would buffer every path into it.
source $::env(FLOW_DIR)/clock_estimate.tcl

# Spread the cells, with room for the routes where they crowd
# The placer judges crowding by global routes at the reserves of the
# routing stage. Placed for timing alone, the loader's logic in the middle
# of the readout channel left global routing a track or two short there.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Give the divided clock's register output to its clock buffer alone
# The register's other loads, the next scan flop among them, read it as
# data, and hold repair put delay cells on the shared net ahead of the clock
# buffer, which took the divided clock to the DOUT registers 4.2 ns after
# the CLK pad (run 023). Those loads move behind a buffer of their own, and
# the net is held.
set divider_clock_buffer [get_cells $divider_buffer_cell]
set divider_net [get_nets -of_objects [get_pins -of_objects $divider_clock_buffer -filter "direction == input"]]
set divider_data_loads {}
foreach pin [get_pins -of_objects $divider_net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ne $divider_buffer_cell} { lappend divider_data_loads $pin }
}
if {[llength $divider_data_loads]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $divider_data_loads -buffer_name divider_data -net_name divider_data
}
set_dont_touch $divider_net

# Repair slew, load and fanout, the shift enable's tree included
estimate_parasitics -placement
repair_design
source $::env(FLOW_DIR)/sram_ties.tcl
detailed_placement

# Repair setup, then legalize again
# The forwarded clocks' estimate is taken again from the placed cells.
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_estimate.tcl
repair_timing -setup
detailed_placement
check_placement

source $::env(FLOW_DIR)/save.tcl
