# Extraction and the last repair

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)

# Extract once with the platform's nominal rules, and read the result at
# each corner with the kit's spread of 12% more capacitance at the slow
# corner and 12% less at the fast one, as sign-off takes them
# The pads' and bond pads' outer pins leave their nets while it runs. The
# extraction gave each pad pin about 1.5 pF from the pad's abstract, against
# sign-off's 0.23 pF with the pad's own pin capacitance, and it refuses the
# sensor supplies as faults, since their analog pads' pins are typed as
# signals. Those nets carry no wires of their own.
proc extract_corners {} {
    set parked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_IOPad* $master] && $master ne "bondpad_70x70"} continue
        set iterm [$inst findITerm pad]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend parked $iterm [$iterm getNet]
        $iterm disconnect
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {iterm net} $parked {
        $iterm connect $net
    }
    set spef_dir $::env(SPEF_DIR)
    file mkdir $spef_dir
    write_spef $spef_dir/nominal.spef
    set channel [open $spef_dir/nominal.spef]
    set nominal [read $channel]
    close $channel
    foreach corner {slow fast} scale {1.12 0.88} {
        set channel [open $spef_dir/$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
        close $channel
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    puts "final: parasitics of both corners in $spef_dir"
}

# Count the ends and nets that miss at either corner
proc misses {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    foreach corner {slow fast} {
        if {[sta::worst_slack -max -scene $corner] < $::env(SETUP_MARGIN)} { incr count }
        if {[sta::worst_slack -min -scene $corner] < $::env(HOLD_MARGIN)} { incr count }
    }
    return $count
}

# Count the router's markers, and give the nets of the top that they name
proc router_markers {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} { error "final: no report of the router's checker in $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach name [regexp -all -inline {net:(\S+)} $names] {
            if {[string match net:* $name]} continue
            if {$name ni $nets} { lappend nets $name }
        }
    }
    list [regexp -all -line {^\s*violation type:} $text] $nets
}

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
# Give the block pins that break the antenna rules a buffer of their own
# and a diode beside the block's halo, which no diode can enter, so that the
# long wire ends at a protected gate, and route the changes
proc block_antenna_pins {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pins {}
    foreach section [lrange [split [string map [list "\nNet: " "\x01"] "\n$text"] "\x01"] 1 end] {
        foreach part [lrange [split [string map [list "\n  Pin: " "\x02"] $section] "\x02"] 1 end] {
            if {![string match *VIOLATED* $part]} continue
            set name [lindex [regexp -inline {\S+} $part] 0]
            set inst [[ord::get_db_block] findInst [file dirname $name]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock] && $name ni $pins} { lappend pins $name }
        }
    }
    return $pins
}

set antennas [check_antennas -report_file $report_dir/antennas_left.rpt]
if {$antennas} {
    set pins [block_antenna_pins $report_dir/antennas_left.rpt]
    puts "final: $antennas antenna violations, [llength $pins] of them at block pins"
    remove_fillers
    global_route -start_incremental
    set index 0
    foreach name $pins {
        set inst [[ord::get_db_block] findInst [file dirname $name]]
        set box [$inst getBBox]
        lassign [[$inst findITerm [file tail $name]] getAvgXY] found x y
        set reach [ord::microns_to_dbu [expr {$sram_halo + 10.0}]]
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $reach : [$box xMax] + $reach}]
        insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -load_pins [get_pins $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name antenna_buffer_[incr index] -net_name antenna_buffer_$index
        set buffer [[[[$inst findITerm [file tail $name]] getNet] getFirstOutput] getInst]
        set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(DIODE_CELL)] antenna_diode_$index]
        [$diode findITerm A] connect [[$buffer findITerm A] getNet]
        $diode setLocation {*}[$buffer getLocation]
        $diode setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $report_dir/final_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
    extract_corners
    report_corners "final: antennas repaired"
    lassign [router_markers $report_dir/final_drc.rpt] markers nets
    set found [misses]
}
set antennas [check_antennas -report_file $report_dir/antennas_final.rpt]
puts "final: $antennas antenna violations"

# Save the database and the files that sign-off and the checks read
source $::env(FLOW_DIR)/save.tcl
set final_dir [file dirname $::env(STAGE_OUTPUT)]/final
file mkdir $final_dir
write_def $final_dir/aukiview.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final_dir/aukiview.v
puts "final: wrote $final_dir/aukiview.def and its netlist"
puts "final: $found timing misses, $markers router markers, $antennas antenna violations"
