# Routed timing and the last repair

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/extract.tcl
report_corners "final: routed"

# Count the ends and nets that miss at either corner
proc misses {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    foreach corner {slow fast} {
        if {[sta::worst_slack -max -scene $corner] < $::env(SETUP_MARGIN)} {
            incr count
        }
        if {[sta::worst_slack -min -scene $corner] < $::env(HOLD_MARGIN)} {
            incr count
        }
    }
    return $count
}

# Repair on the extracted wires and route the changed nets again
# The fillers come out first, so that new cells find room, and go back in
# ahead of the router, which leaves them clean.
set found [misses]
puts "final: $found misses of limits or margins"
if {$found} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
        -top_routing_layer $::env(TOP_LAYER) -verbose 1
    source $::env(FLOW_DIR)/extract.tcl
    report_corners "final: repaired"
    set found [misses]
    puts "final: $found misses left after the repair"
}

# Count the ports that meet anything but buffers
source $::env(FLOW_DIR)/port_buffers.tcl

# Count the router's markers and the antenna violations
set markers [count_markers $::env(REPORT_DIR)/final_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORT_DIR)/antennas_final.rpt]
puts "final: $markers router markers, $antennas antenna violations"

# Save the database and the files that sign-off reads
source $::env(FLOW_DIR)/save.tcl
set final_dir [file dirname $::env(STAGE_OUTPUT)]/final
file mkdir $final_dir
write_def $final_dir/pe_array.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final_dir/pe_array.v
puts "final: wrote $final_dir/pe_array.def and its netlist"
if {$found || $markers || $antennas || [llength $unbuffered]} {
    error "final: $found timing misses, $markers router markers, $antennas antenna violations\
        and [llength $unbuffered] unbuffered ports"
}
