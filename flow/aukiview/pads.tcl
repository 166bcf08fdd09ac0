# Pad ring

# Find the pad cell of one entry of the pad order
proc pad_for {name} {
    global supply_pad_masters pads_taken
    set block [ord::get_db_block]
    if {[dict exists $supply_pad_masters $name]} {
        set master [dict get $supply_pad_masters $name]
        set candidates {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            if {[lsearch -exact $pads_taken [$inst getName]] >= 0} continue
            if {$master eq "sg13g2_IOPadAnalog" && ![string match -nocase "*$name*" [$inst getName]]} continue
            lappend candidates [$inst getName]
        }
        set candidates [lsort -dictionary $candidates]
        if {![llength $candidates]} { error "no free $master pad for $name" }
        set found [lindex $candidates 0]
    } else {
        set found [[pad_for_port $name] getName]
    }
    lappend pads_taken $found
    return $found
}

# Join the pad cells' supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
# The platform's pad abstract has no corner site, so one of the corner cell's
# size is made.
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset [expr {$seal_offset + $bondpad_depth}]

# Resolve the pad order into instances
set pads_taken {}
set edge_pads {}
foreach {edge names} $pad_order {
    dict set edge_pads $edge [lmap name $names { pad_for $name }]
}

# Place the sensor supply pads over the macro's supply pins
# The seven pins on the macro's top edge lie on an 80 um pitch in the pad
# order, so the pads abut and each one sits straight above its pin.
set pixel [[ord::get_db_block] findInst $pixel_instance]
set pixel_master [$pixel getMaster]
set pixel_x [ord::dbu_to_microns [[$pixel getBBox] xMin]]
set north_names [dict get $pad_order north]
set north [dict get $edge_pads north]
set first_sensor [lsearch -exact $north_names AVDD]
set sensor_pins {}
foreach mterm [$pixel_master getMTerms] {
    if {[$mterm getName] ni $sensor_supplies} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend sensor_pins [expr {$pixel_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        }
    }
}
set sensor_pins [lsort -real $sensor_pins]
set north_centres {}
for {set i 0} {$i < [llength $north]} {incr i} { lappend north_centres "" }
for {set i 0} {$i < [llength $sensor_pins]} {incr i} {
    lset north_centres [expr {$first_sensor + $i}] [lindex $sensor_pins $i]
}

# Place the clock pad next to the top-left corner and the rest evenly
set pad_width 80.0
set row_start [expr {$seal_offset + $bondpad_depth + $pad_depth}]
set spacing 20.0
lset north_centres 0 [expr {$row_start + $spacing + $pad_width / 2}]
lset north_centres 1 [expr {$row_start + 2 * $spacing + 1.5 * $pad_width}]
set last_sensor [expr {$first_sensor + [llength $sensor_pins] - 1}]
set after [lindex $north_centres $last_sensor]
for {set i [expr {$last_sensor + 1}]} {$i < [llength $north]} {incr i} {
    set after [expr {$after + $pad_width + $spacing}]
    lset north_centres $i $after
}
foreach inst $north centre $north_centres {
    place_pad -row IO_NORTH -location [expr {$centre - $pad_width / 2}] $inst
}

# Spread the other edges evenly, with at least one filler between pads
foreach {edge row length} [list \
        east IO_EAST [expr {$die_height - 2 * $row_start}] \
        south IO_SOUTH [expr {$die_width - 2 * $row_start}] \
        west IO_WEST [expr {$die_height - 2 * $row_start}]] {
    set insts [dict get $edge_pads $edge]
    set count [llength $insts]
    set pitch [expr {floor($length / $count)}]
    if {$pitch < $pad_width + 1.0} { error "$count pads do not fit the $edge edge" }
    set margin [expr {($length - $pitch * $count) / 2.0}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$row_start + $margin + $i * $pitch + ($pitch - $pad_width) / 2}]
        # The side rows run bottom to top, the pad order top to bottom.
        if {$edge in {east west}} { set along [expr {$die_height - $along - $pad_width}] }
        place_pad -row $row -location [expr {round($along)}] [lindex $insts $i]
    }
}

# Corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside each pad cell
# The bond pad is 10 um narrower than the pad cell and lies against its
# outer edge.
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_depth}]] $pad_cells
remove_io_rows
puts "pads: [llength $pad_cells] pad cells placed"

# Put each port's pin on the bond pad's Metal5
# The bond pad holds every metal from Metal2 to TopMetal2, and signals keep
# to Metal5 and below, so the port's pin takes Metal5 over the same square.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set status [$bpin getPlacementStatus]
        if {![llength $boxes] || [lsearch -index 0 -not $boxes TopMetal2] >= 0} continue
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $pin $metal5 $x0 $y0 $x1 $y1
        }
        $pin setPlacementStatus $status
        incr moved
    }
}
puts "pads: $moved port pins on Metal5"
