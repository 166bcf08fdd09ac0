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

# Put the spare cells where the logic is densest
# They come before the scan stitch, which takes only flops with a scan
# input, and hold their inputs on ties of their own.
source $::env(FLOW_DIR)/spares.tcl

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Give the divided clock's register output to its clock buffer alone
# The register's other loads, the next scan flop among them, read it as
# data, and the repairs put buffers and delay cells on the shared net ahead
# of the clock buffer, which took the divided clock to the DOUT registers
# 4.2 ns after the CLK pad (run 024). The clock buffer goes straight onto
# the register's output, the other loads move behind a buffer of their own,
# and the net is held.
set block [ord::get_db_block]
set clock_buffer [$block findInst $divider_buffer_cell]
set divider_register $clock_buffer
set chain {}
while {![[$divider_register getMaster] isSequential]} {
    set divider_register [[[[$divider_register findITerm A] getNet] getFirstOutput] getInst]
    if {![[$divider_register getMaster] isSequential]} { lappend chain $divider_register }
}
set divider_net [[$divider_register findITerm Q] getNet]
set clock_input [$clock_buffer findITerm A]
set kept [$clock_buffer isDoNotTouch]
$clock_buffer setDoNotTouch 0
$clock_input disconnect
$clock_input connect $divider_net
$clock_buffer setDoNotTouch $kept
# Take out the buffers that stood between the register and the clock
# buffer, once they drive nothing
# The placer's timing mode can leave inverter pairs among them.
foreach buffer $chain {
    set output "NULL"
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
}
set divider_data_loads {}
foreach iterm [$divider_net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $clock_input} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend divider_data_loads [get_pins [string map {[ \\[ ] \\]} $name]]
}
if {[llength $divider_data_loads]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $divider_data_loads -buffer_name divider_data -net_name divider_data
}

# Hold the data buffer in the divider's region, beside the register
# Left out of the region, legalization took it among its loads, 750 um off
# by the first program SRAM, so that the register drove 0.19 pF and the
# divided clock reached the DOUT registers 3.62 ns after the CLK pad.
set register_box [$divider_register getBBox]
set divider_region [$block findRegion divider]
if {$divider_region eq "NULL"} { error "place: no divider region" }
foreach iterm [$divider_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $divider_register || $inst eq $clock_buffer} continue
    $divider_region addInst $inst
    $inst setLocation [$register_box xMin] [$register_box yMax]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}
$divider_net setDoNotTouch 1

puts "place: [$divider_register getName] drives its clock buffer alone, [llength $divider_data_loads] loads behind a buffer"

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
