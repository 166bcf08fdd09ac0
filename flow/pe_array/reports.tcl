# Placement reports

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set figures [open $report_dir/place.txt w]

# Time the slow corner from the placement, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $report_dir/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/register_paths.txt
puts $figures [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]

# Count the cells by kind
set block [ord::get_db_block]
set counts [dict create total 0 buffers 0 inverters 0 flops 0 scan_flops 0 clock_gates 0 ties 0]
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_inv_* $name]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_slgcp_* $name]} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } elseif {[$master isSequential]} {
        dict incr counts flops
        if {[$inst findITerm SCD] ne "NULL"} {
            dict incr counts scan_flops
        }
    }
}
dict for {kind count} $counts {
    puts $figures "cells_$kind $count"
}
puts $figures "cells_without_buffers [expr {[dict get $counts total] - [dict get $counts buffers]}]"

# Measure the utilization of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $figures [format "cell_area_um2 %.0f" $area]
puts $figures [format "core_area_um2 %.0f" $core_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]

# Route globally for the overflow figure alone; the routes are not kept
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Run the layout tool's own reports where a hook is given
if {[info exists ::env(REPORT_HOOK)] && $::env(REPORT_HOOK) ne ""} {
    source $::env(REPORT_HOOK)
}
close $figures
puts "reports: wrote $report_dir/place.txt"
