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

# Trace each scan chain from scan_in through the flops to scan_out, once the
# chains are stitched, and check that every scan flop lies on exactly one
# The repairs may put buffers, hold delay cells or inverter pairs between a
# flop and the next one's scan input, so the trace passes through them and
# counts the inverted links.
proc scan_successors {net} {
    set flops {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName] $inverted
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                lappend nets [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set scan_in_net [[$block findBTerm {scan_in[0]}] getNet]
set stitched [expr {$scan_in_net ne "NULL" && [llength [lindex [scan_successors $scan_in_net] 0]] > 0}]
set traced 0
for {set chain 0} {$stitched && $chain < 2} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wire 0.0
    set inverted 0
    set last ""
    while {1} {
        lassign [scan_successors $net] next ports
        if {[llength $next] != 1} break
        lassign [lindex $next 0] inst flip
        incr inverted $flip
        if {[info exists seen($inst)]} {
            lappend failures "scan chain $chain loops at [$inst getName]"
            break
        }
        set seen($inst) 1
        if {$last ne ""} {
            lassign [$last getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
        }
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $next] > 1} {
        lappend failures "scan chain $chain forks after $length flops"
    } elseif {![dict exists $ports "scan_out\[$chain\]"]} {
        lappend failures "scan chain $chain stops after $length flops without reaching scan_out\[$chain\]"
    }
    incr traced $length
    puts [format "checks: scan chain %d holds %d flops over %.0f um, %d links inverted" \
        $chain $length $wire $inverted]
}
if {$stitched && $traced != $scan_flops} {
    lappend failures "the scan chains hold $traced of $scan_flops scan flops"
}
if {!$stitched} {
    lappend failures "no scan flop follows scan_in\[0\], of $scan_flops scan flops"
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
