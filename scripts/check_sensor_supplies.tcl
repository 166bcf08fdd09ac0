# Sensor supplies from their pads to the macro

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] net_shapes.tcl]
set block [ord::get_db_block]
set pixel [$block findInst $::env(PIXEL_INSTANCE)]
set sensor_nets $::env(SENSOR_SUPPLIES)
proc um {dbu} { format %.2f [ord::dbu_to_microns $dbu] }
set faults 0
proc fault {text} {
    global faults
    puts "supplies: $text"
    incr faults
}

# Tell whether two shapes touch on a layer that both use
proc shapes_touch {a b} {
    lassign $a a_layers ax0 ay0 ax1 ay1
    lassign $b b_layers bx0 by0 bx1 by1
    if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} { return 0 }
    foreach layer $a_layers {
        if {$layer in $b_layers} { return 1 }
    }
    return 0
}

# Group shapes that touch, each tagged by its owner, a pin's shapes always
# together; give the pins of each group
proc connected_owners {shapes} {
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} { set group($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $i] owner_i shape_i
            lassign [lindex $shapes $j] owner_j shape_j
            set same_pin [expr {$owner_i eq $owner_j && $owner_i ne "wire"}]
            if {!$same_pin && ![shapes_touch $shape_i $shape_j]} continue
            set root_i $i
            while {$group($root_i) != $root_i} { set root_i $group($root_i) }
            set root_j $j
            while {$group($root_j) != $root_j} { set root_j $group($root_j) }
            set group($root_j) $root_i
        }
    }
    set owners [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {$group($root) != $root} { set root $group($root) }
        set owner [lindex $shapes $i 0]
        if {$owner eq "wire"} continue
        if {![dict exists $owners $root] || $owner ni [dict get $owners $root]} {
            dict lappend owners $root $owner
        }
    }
    dict values $owners
}

# Check what each sensor supply joins in the netlist
set pads [dict create]
foreach name $sensor_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "no net $name"
        continue
    }
    set pad_names {}
    set pins 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$inst eq $pixel && $pin eq $name} {
            incr pins
        } elseif {$master eq "sg13g2_IOPadAnalog" && $pin eq "pad" && [string match -nocase "*_${name}_*" [$inst getName]]} {
            lappend pad_names [$inst getName]
        } elseif {$master eq $::env(BONDPAD_MASTER) && $pin eq "pad"} {
            continue
        } else {
            fault "$name joins [$inst getName]/$pin ($master)"
        }
    }
    if {!$pins} { fault "$name reaches no $name pin of $::env(PIXEL_INSTANCE)" }
    if {![llength $pad_names]} { fault "$name comes from no pad of its own" }
    dict set pads $name $pad_names
    puts "supplies: $name joins [llength $pad_names] pads ([join $pad_names {, }]) and $pins pins of $::env(PIXEL_INSTANCE)"
}

# Check that each analog pad serves the sensor supply of its name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadAnalog"} continue
    set net [[$inst findITerm pad] getNet]
    set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    set serves [lmap name $sensor_nets { expr {[string match -nocase "*_${name}_*" [$inst getName]] ? $name : [continue]} }]
    if {[llength $serves] != 1 || $on ne [lindex $serves 0]} { fault "[$inst getName]/pad is on $on" }
}

# Check that each macro supply pin is on the net of its name
foreach iterm [$pixel getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni [concat $sensor_nets VDD VSS]} continue
    set net [$iterm getNet]
    set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$on ne $pin} { fault "$::env(PIXEL_INSTANCE)/$pin is on $on" }
}

# Note a point on the pins of each supply's pads and of the macro's sensor
# pins, where the layout's GDS is probed
if {[info exists ::env(GEOMETRY)] && $::env(GEOMETRY) ne ""} {
    set geometry [open $::env(GEOMETRY) w]
    foreach name [concat $sensor_nets VDD VSS IOVDD IOVSS] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!($inst eq $pixel && $name in $sensor_nets) && ![string match sg13g2_IOPad* $master]} continue
            set index 0
            foreach shape [pin_shapes $iterm] {
                lassign $shape layer x0 y0 x1 y1
                puts $geometry "probe $name [$inst getName]:[incr index] $layer [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]"
            }
        }
    }
    set box [$block getDieArea]
    puts $geometry "window [um [$box xMin]] [um [expr {[[$pixel getBBox] yMax] - [ord::microns_to_dbu 20]}]] [um [$box xMax]] [um [$box yMax]]"
    close $geometry
}

# Follow each sensor supply's metal from its pads to the macro's pins
foreach name [dict keys $pads] {
    set net [$block findNet $name]
    set shapes {}
    foreach shape [net_shapes $net] {
        lappend shapes [list wire $shape]
    }
    set wires [llength $shapes]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $pixel && [[$inst getMaster] getName] ne "sg13g2_IOPadAnalog"} continue
        set index 0
        foreach shape [pin_shapes $iterm] {
            set owner [expr {$inst eq $pixel ? "pin[incr index]" : [$inst getName]}]
            lappend shapes [list $owner $shape]
        }
    }
    puts "supplies: $name has $wires wire shapes"
    set stranded 0
    foreach group [connected_owners $shapes] {
        set group_pads [lmap owner $group { expr {[string match pin* $owner] ? [continue] : $owner} }]
        set group_pins [lmap owner $group { expr {[string match pin* $owner] ? $owner : [continue]} }]
        if {![llength $group_pads]} {
            incr stranded [llength $group_pins]
        } elseif {![llength $group_pins]} {
            fault "$name: no metal from [join $group_pads {, }] to $::env(PIXEL_INSTANCE)"
        } else {
            puts "supplies: $name: [join $group_pads {, }] joined to [llength $group_pins] macro pin shapes"
        }
    }
    if {$stranded} { fault "$name: $stranded macro pin shapes reached by no pad" }

    # Look for other nets' wires and pins on the sensor supply's metal
    set sensor_shapes [lmap item $shapes { lindex $item 1 }]
    set x0 [tcl::mathfunc::min {*}[lmap shape $sensor_shapes { lindex $shape 1 }]]
    set y0 [tcl::mathfunc::min {*}[lmap shape $sensor_shapes { lindex $shape 2 }]]
    set x1 [tcl::mathfunc::max {*}[lmap shape $sensor_shapes { lindex $shape 3 }]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $sensor_shapes { lindex $shape 4 }]]
    set reach [list $x0 $y0 $x1 $y1]
    set others {}
    foreach other [$block getNets] {
        if {$other eq $net} continue
        foreach shape [net_shapes $other] {
            if {[boxes_overlap [lrange $shape 1 4] $reach]} { lappend others [list [$other getName] $shape] }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} continue
            set on [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
            foreach shape [pin_shapes $iterm] { lappend others [list $on $shape] }
        }
    }
    set joined [dict create]
    foreach item $shapes {
        lassign $item owner shape
        foreach other $others {
            if {![shapes_touch $shape [lindex $other 1]]} continue
            if {$owner ne "wire" && [string match "$owner/*" [lindex $other 0]]} continue
            dict set joined [lindex $other 0] "[lindex $shape 0] at [um [lindex $shape 1]] [um [lindex $shape 2]]"
        }
    }
    dict for {other where} $joined { fault "$name touches $other on $where" }
}

if {$faults} {
    puts "FAIL check_sensor_supplies: $faults faults"
    exit 1
}
puts "PASS check_sensor_supplies: [join $sensor_nets {, }] run apart from their pads to the macro"
