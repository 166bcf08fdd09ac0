# Scan chain stitch by location

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set band_height [expr {double([$core dy]) / $micron / 16.0 / $::env(SCAN_BANDS_PER_ROW)}]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < 2} {
    error "scan stitch: $count scan flops"
}

# Split them into a north and a south chain of equal length
set flops [lsort -real -decreasing -index 2 $flops]
set half [expr {($count + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Find the net on a port or pin, making one where there is none
proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Order each chain in bands from north to south, snaking west to east and back
set chain_index 0
foreach chain $chains {
    set ranked {}
    foreach flop $chain {
        lassign $flop inst x y
        set band [expr {int(($core_top - $y) / $band_height)}]
        set across [expr {$band % 2 ? -$x : $x}]
        lappend ranked [list $inst $band $across]
    }
    set ranked [lsort -real -index 2 $ranked]
    set ranked [lsort -integer -index 1 $ranked]

    # Join scan_in, the flops and scan_out in that order
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan ports for chain $chain_index"
    }
    set previous [net_of $scan_in "scan_in\[$chain_index\]"]
    foreach entry $ranked {
        set inst [lindex $entry 0]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # Take the tie cell off scan_out and drive it from the last flop
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match *tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        $scan_out disconnect
        odb::dbNet_destroy $old
    }
    $scan_out connect $previous
    puts "scan stitch: chain $chain_index holds [llength $ranked] flops"
    incr chain_index
}

source $::env(FLOW_DIR)/save.tcl
