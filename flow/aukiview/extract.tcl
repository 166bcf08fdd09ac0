# Extraction and counts of the routed layout

# Give every cut layer the technology LEF's resistance again
# The platform's RC file sets 2 ohm a via for the estimates, a tenth of the
# kit's 20 ohm, and extraction reads the database's value. The clock trunk's
# far end then read 0.44 ns from the root at the fast corner against
# sign-off's 0.82 ns, and a hold path from the left trunk to the south one,
# +0.26 ns in the flow, missed by 2 ps at sign-off.
proc restore_cut_resistances {} {
    set channel [open $::tech_lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set tech [ord::get_db_tech]
    set name ""
    set cut 0
    foreach line $lines {
        set line [string trim [regsub {#.*} $line ""]]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set cut 0
        } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} { error "extract: no layer $name in the database" }
            $layer setResistance $ohms
        }
    }
}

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
    restore_cut_resistances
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

    # Take in the nets of the block pins within 2 um of a marker, which the
    # router has to reach in the same few tracks
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 2.0]
    set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach {line x0 y0 x1 y1} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set x0 [expr {[ord::microns_to_dbu $x0] - $reach}]
        set y0 [expr {[ord::microns_to_dbu $y0] - $reach}]
        set x1 [expr {[ord::microns_to_dbu $x1] + $reach}]
        set y1 [expr {[ord::microns_to_dbu $y1] + $reach}]
        foreach inst $blocks {
            set box [$inst getBBox]
            if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
                if {[$net getName] ni $nets} { lappend nets [$net getName] }
            }
        }
    }
    list [regexp -all -line {^\s*violation type:} $text] $nets
}

# Find the block pins in a report of antenna violations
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

# Give each block pin that breaks the antenna rules a buffer of its own and
# a diode beside the block's halo, which no diode can enter, so that the
# long wire ends at a protected gate; cure the rest with diodes, and route
# the changes
proc antenna_eco {pins prefix drc_report} {
    global sram_halo
    remove_fillers
    global_route -start_incremental
    set index 0
    foreach name $pins {
        set inst [[ord::get_db_block] findInst [file dirname $name]]
        set box [$inst getBBox]
        lassign [[$inst findITerm [file tail $name]] getAvgXY] found x y
        set reach [ord::microns_to_dbu [expr {$sram_halo + 10.0}]]
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $reach : [$box xMax] + $reach}]
        incr index
        insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -load_pins [get_pins $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_antenna_buffer_$index -net_name ${prefix}_antenna_buffer_$index
        set buffer [[[[$inst findITerm [file tail $name]] getNet] getFirstOutput] getInst]
        set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(DIODE_CELL)] ${prefix}_antenna_diode_$index]
        [$diode findITerm A] connect [[$buffer findITerm A] getNet]
        $diode setLocation {*}[$buffer getLocation]
        $diode setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(BLOCK_ANTENNA_MARGIN)
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}
