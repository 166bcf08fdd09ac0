# Shift mode hold on the routed layout

# The final stage repairs under the functional constraints, and its routes
# and repairs move the scan links' hold, which only the shift constraints
# time (run 018: SCAN_IN to a capture register 0.011 ns short at the fast
# corner). Hold is repaired here on the final parasitics, and the changed
# nets are routed again.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl
set report_dir $::env(REPORT_DIR)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
report_corners "shift eco: routed"

set inserted [llength [[ord::get_db_block] getInsts]]
remove_fillers
global_route -start_incremental

# Repair load and slew on the scan enable's tree
# The functional constraints hold SCAN_EN at 0, so the final stage never
# sees its tree: a buf_1 there drove 303 fF against its limit of 300 fF at
# sign-off's slow corner. The margins cover the gap to sign-off's wires.
repair_design -cap_margin 10 -slew_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Keep more hold at the partition's scan inputs
# A path from a scan input pad into the partition does not share the clock
# trunk, which sign-off's extraction reads slower than this flow's: SCAN_IN[0]
# to the partition's first scan register had +0.285 ns of hold here at the
# fast corner, +0.016 ns by sign-off's own timing and -0.017 ns flat (run
# 025). A delay cell goes in front of each scan input pin of the partition
# whose hold slack here is under the margin, until it is met.
set scan_hold_cells 0
foreach pin [get_pins $partition_instance/scan_in*] {
    set name [get_full_name $pin]
    for {set round 0} {$round < 3} {incr round} {
        set slack [get_property $pin slack_min]
        if {$slack >= $::env(PARTITION_SCAN_HOLD_MARGIN)} break
        insert_buffer -buffer_cell $::env(PARTITION_SCAN_HOLD_CELL) -load_pins [list $pin] \
            -buffer_name partition_scan_hold -net_name partition_scan_hold
        incr scan_hold_cells
        puts [format "shift eco: %s hold %.3f ns, a delay cell put in front" $name $slack]
    }
    puts [format "shift eco: %s hold %.3f ns" $name [get_property $pin slack_min]]
}
puts "shift eco: $scan_hold_cells delay cells at the partition's scan inputs"

# Take out a delay cell where a scan input keeps a whole cell's hold over
# the margin
# The functional mode times SCAN_IN into the partition at 40% of the clk
# period, and each delay cell takes 0.3 ns at the fast corner but 0.63 ns
# at the slow one. The earlier stages' hold repairs left scan_in[1] seven
# cells and 0.68 ns of hold, and its functional setup missed by 0.048 ns
# in flat timing.
set block [ord::get_db_block]
set scan_hold_removed 0
foreach pin [get_pins $partition_instance/scan_in*] {
    set slack [get_property $pin slack_min]
    if {$slack < $::env(PARTITION_SCAN_HOLD_MARGIN) + $::env(PARTITION_SCAN_HOLD_STEP)} continue
    set driver [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput]
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ne $::env(PARTITION_SCAN_HOLD_CELL)} continue
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm eq $driver} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr scan_hold_removed
    puts [format "shift eco: %s hold %.3f ns, a delay cell taken out" [get_full_name $pin] $slack]
}
puts "shift eco: $scan_hold_removed delay cells taken out at the partition's scan inputs"
detailed_placement
global_route -end_incremental -allow_congestion
filler_placement $::env(FILL_CELLS)
global_connect
set inserted [expr {[llength [[ord::get_db_block] getInsts]] - $inserted}]
puts "shift eco: [expr {max($inserted, 0)}] cells more"
detailed_route -output_drc $report_dir/shift_eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1

# Cure the antenna violations that the new routes left
# The rerouted nets broke the rule again at an SRAM pin (run 024: a 244.5
# ratio against 200 at u_model0's A_DIN[56]).
set antennas [check_antennas -report_file $report_dir/antennas_shift_eco.rpt]
if {$antennas} {
    set pins [block_antenna_pins $report_dir/antennas_shift_eco.rpt]
    puts "shift eco: $antennas antenna violations, [llength $pins] of them at block pins"
    antenna_eco $pins shift_eco $report_dir/shift_eco_drc.rpt
}
extract_corners
report_corners "shift eco: repaired"

# Count what is left
lassign [router_markers $report_dir/final_drc.rpt] markers nets
set antennas [check_antennas -report_file $report_dir/antennas_final.rpt]
puts "shift eco: $markers router markers, $antennas antenna violations"

# Save the database and the files that sign-off and the checks read
source $::env(FLOW_DIR)/save.tcl
set final_dir [file dirname $::env(STAGE_OUTPUT)]/final
file mkdir $final_dir
write_def $final_dir/aukiview.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final_dir/aukiview.v
puts "shift eco: wrote $final_dir/aukiview.def and its netlist"
