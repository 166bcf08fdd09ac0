# Layout checks of a stage

read_db $::env(STAGE_INPUT)
foreach liberty $::env(LIBERTY_SLOW) {
    read_liberty $liberty
}
set failures {}

# Record every query of the constraints that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}
foreach entry $unmatched {
    lappend failures "constraint matches nothing: $entry"
}
puts "checks: [llength $unmatched] constraint queries that match nothing"

# Find unclocked registers, ports without delays and untimed endpoints
set report $::env(CHECK_DIR)/check_setup.txt
check_setup -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints \
    -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
    lappend failures "check_setup: [lindex [split $gaps \n] 0] (see $report)"
}
puts "checks: check_setup [expr {$gaps eq "" ? "clean" : "found gaps"}]"

# Check the legality of every cell and of every macro
set block [ord::get_db_block]
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] is unplaced or outside the die"
    }
}
puts "checks: placement checked, $macros macros"

# Check that every supply pin is on a supply net of its kind
set loose 0
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supplies
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr loose
            if {$loose <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$supplies == 0} {
    lappend failures "no supply pins found"
}
puts "checks: $loose of $supplies supply pins off their nets"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Report and stop on any failure
foreach failure $failures {
    puts "checks: FAIL $failure"
}
if {[llength $failures]} {
    puts "checks: FAIL, [llength $failures] findings in [file tail $::env(STAGE_INPUT)] with [file tail $::env(SDC_FILE)]"
    exit 1
}
puts "checks: PASS, [file tail $::env(STAGE_INPUT)] with [file tail $::env(SDC_FILE)]"
