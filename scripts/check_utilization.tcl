# Utilization of the chip's free core

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc area {box} { expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]} }

# Clip a box in microns to the core and give its area
proc core_area_of {x0 y0 x1 y1} {
    global core
    set x0 [expr {max($x0, [um [$core xMin]])}]
    set y0 [expr {max($y0, [um [$core yMin]])}]
    set x1 [expr {min($x1, [um [$core xMax]])}]
    set y1 [expr {min($y1, [um [$core yMax]])}]
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

# Tell whether a master counts as a standard cell; fillers and decaps do not
proc is_counted {master} {
    set type [$master getType]
    expr {[string match CORE* $type] && $type ne "CORE_SPACER"}
}

# Add up the chip's own cells
set core [$block getCoreArea]
set core_area [area $core]
set chip_cells 0
set chip_area 0.0
foreach inst [$block getInsts] {
    if {![is_counted [$inst getMaster]]} continue
    incr chip_cells
    set chip_area [expr {$chip_area + [area [$inst getBBox]]}]
}
puts [format "utilization: core %.0f um2, %d chip cells of %.0f um2" $core_area $chip_cells $chip_area]

# Add up the partition's cells from its own layout
set partition_masters {}
set partition_cells 0
set partition_area 0.0
set channel [open $::env(PARTITION_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {!$in_components} continue
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    if {![dict exists $partition_masters $name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "utilization: the partition's cell $name has no abstract" }
        dict set partition_masters $name [expr {[is_counted $master] ? [um [$master getWidth]] * [um [$master getHeight]] : 0.0}]
    }
    set cell_area [dict get $partition_masters $name]
    if {$cell_area > 0} {
        incr partition_cells
        set partition_area [expr {$partition_area + $cell_area}]
    }
}
close $channel
if {!$in_components} { error "utilization: no COMPONENTS in $::env(PARTITION_DEF)" }
puts [format "utilization: %d partition cells of %.0f um2 in [file tail $::env(PARTITION_DEF)]" $partition_cells $partition_area]

# Take off the pixel array and its halo on the left, top and right
set halo $::env(PIXEL_HALO)
set pixel [[$block findInst $::env(PIXEL_INSTANCE)] getBBox]
set pixel_taken [core_area_of [expr {[um [$pixel xMin]] - $halo}] [um [$pixel yMin]] \
    [expr {[um [$pixel xMax]] + $halo}] [expr {[um [$pixel yMax]] + $halo}]]
puts [format "utilization: pixel array with its %.0f um halo %.0f um2" $halo $pixel_taken]

# Take off each SRAM with the halo that the layout keeps around it
set sram_taken 0.0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set halo_box ""
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] > [$box xMin] || [$keep yMin] > [$box yMin] || [$keep xMax] < [$box xMax] || [$keep yMax] < [$box yMax]} continue
        if {$halo_box eq "" || [area $keep] < [area $halo_box]} { set halo_box $keep }
    }
    if {$halo_box eq ""} {
        puts "FAIL check_utilization: no halo blockage around [$inst getName]"
        exit 1
    }
    set sram_taken [expr {$sram_taken + [core_area_of [um [$halo_box xMin]] [um [$halo_box yMin]] [um [$halo_box xMax]] [um [$halo_box yMax]]]}]
}
puts [format "utilization: SRAMs with their halos %.0f um2" $sram_taken]

# Count the partition by its cells, then as a block by its outline
set free [expr {$core_area - $pixel_taken - $sram_taken}]
set utilization [expr {100.0 * ($chip_area + $partition_area) / $free}]
set partition_box [[$block findInst $::env(PARTITION_INSTANCE)] getBBox]
set outline [area $partition_box]
set block_utilization [expr {100.0 * $chip_area / ($free - $outline)}]
puts [format "utilization: %.1f%% of %.0f um2, the partition counted by its cells" $utilization $free]
puts [format "utilization: %.1f%% of %.0f um2, the partition's %.0f um2 outline taken off as a block" \
    $block_utilization [expr {$free - $outline}] $outline]

# Judge the outline by how near it brings the cells to the target
# The die grows in 10 um steps, each about 0.3 points of utilization, so the
# frozen outline stands within a point of the target.
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {!$::env(FROZEN)} {
    puts [format "PASS check_utilization: %.1f%%, the %.0f%% target is judged from RTL freeze on" $utilization $target]
    exit 0
}
if {abs($utilization - $target) > $tolerance} {
    puts [format "FAIL check_utilization: %.1f%%, more than %.1f points from the %.0f%% target" $utilization $tolerance $target]
    exit 1
}
puts [format "PASS check_utilization: %.1f%%, within %.1f points of the %.0f%% target" $utilization $tolerance $target]
