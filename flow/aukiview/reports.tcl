# Placement reports

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set figures [open $report_dir/place.txt w]
set block [ord::get_db_block]
proc area_of {box} { expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]} }

# Time the slow corner from the placement, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
puts $figures [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ns %.3f" [sta::worst_slack -min]]

# Give the worst setup slack of each path group, with ideal clocks
with_output_to_variable ends { report_checks -path_delay max -group_path_count 1 -format end -digits 3 }
set group ""
foreach line [split $ends "\n"] {
    if {[regexp {group (.+)$} $line -> name]} { set group [string trim $name] }
    if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
        puts $figures [format "setup_wns_%s_ns %.3f" [string map {" " _} $group] $slack]
        set group ""
    }
}

# Estimate the result port's slack with the clocks' own cells
source $::env(FLOW_DIR)/clock_estimate.tcl
puts $figures [format "dout_clk_latency_estimate_ns %.3f" $dout_latency]
puts $figures [format "clk_div2_latency_estimate_ns %.3f" $div2_latency]
puts $figures [format "setup_wns_estimate_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_estimate_ns %.3f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -digits 3 -to [get_ports {DOUT[*] DOUT_VALID}] > $report_dir/result_port_estimate.txt

# Count the standard cells by kind, and their area
set counts [dict create total 0 buffers 0 inverters 0 flops 0 scan_flops 0 lockups 0 clock_gates 0 ties 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
    set name [$master getName]
    dict incr counts total
    set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
    if {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_inv_* $name]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } elseif {$name eq $lockup_master} {
        dict incr counts lockups
    } elseif {$name eq $clock_gate_master} {
        dict incr counts clock_gates
    } elseif {[$master isSequential]} {
        dict incr counts flops
        if {[$inst findITerm SCD] ne "NULL"} { dict incr counts scan_flops }
    }
}
dict for {kind count} $counts {
    puts $figures "cells_$kind $count"
}

# Measure the utilization
# The core loses the pixel array with its halo, and each SRAM with its halo
# where that lies in the core. The partition is a hardened block here, so
# the figure is given with its outline taken out as well.
set core [$block getCoreArea]
set core_area [area_of $core]
set pixel_box [[$block findInst $pixel_instance] getBBox]
set pixel_area [expr {([ord::dbu_to_microns [$pixel_box dx]] + 2 * $pixel_halo) * ([ord::dbu_to_microns [$pixel_box dy]] + $pixel_halo)}]
set sram_area 0.0
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    set wide [ord::microns_to_dbu $sram_halo]
    set narrow [ord::microns_to_dbu $sram_back_halo]
    set pins_west [expr {[$inst getOrient] eq "R270"}]
    set x0 [expr {max([$box xMin] - ($pins_west ? $wide : $narrow), [$core xMin])}]
    set y0 [expr {max([$box yMin] - $narrow, [$core yMin])}]
    set x1 [expr {min([$box xMax] + ($pins_west ? $narrow : $wide), [$core xMax])}]
    set y1 [expr {min([$box yMax] + $narrow, [$core yMax])}]
    set sram_area [expr {$sram_area + [ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
}
set partition_area [area_of [[$block findInst $partition_instance] getBBox]]
set free_area [expr {$core_area - $pixel_area - $sram_area}]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "core_area_um2 %.0f" $core_area]
puts $figures [format "macro_and_halo_area_um2 %.0f" $pixel_area]
puts $figures [format "sram_and_halo_area_um2 %.0f" $sram_area]
puts $figures [format "partition_area_um2 %.0f" $partition_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($free_area - $partition_area)}]]
puts $figures [format "utilization_with_partition_pct %.1f" [expr {100.0 * ($cell_area + $partition_area) / $free_area}]]

# Route globally for the overflow figure alone; the routes are not kept
set_global_routing_layer_adjustment Metal1-Metal5 $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Run the layout tool's own reports where a hook is given
if {[info exists ::env(REPORT_HOOK)] && $::env(REPORT_HOOK) ne ""} {
    source $::env(REPORT_HOOK)
}
close $figures
puts "reports: wrote $report_dir/place.txt"
