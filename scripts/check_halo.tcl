# Pixel array halo and pixel area

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] net_shapes.tcl]
set block [ord::get_db_block]
proc um {dbu} { format %.2f [ord::dbu_to_microns $dbu] }
proc dbu {um} { ord::microns_to_dbu $um }

# Mark out the halo on three sides and the pixels above the readout strip
set pixel [$block findInst $::env(PIXEL_INSTANCE)]
if {[$pixel getOrient] ne "R0"} {
    puts "FAIL check_halo: $::env(PIXEL_INSTANCE) stands [$pixel getOrient], so its pixel area is not where the check looks"
    exit 1
}
lassign [list [[$pixel getBBox] xMin] [[$pixel getBBox] yMin] [[$pixel getBBox] xMax] [[$pixel getBBox] yMax]] x0 y0 x1 y1
set halo [dbu $::env(PIXEL_HALO)]
set regions [dict create \
    left_halo [list [expr {$x0 - $halo}] $y0 $x0 [expr {$y1 + $halo}]] \
    right_halo [list $x1 $y0 [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
    top_halo [list $x0 $y1 $x1 [expr {$y1 + $halo}]] \
    pixel_area [list $x0 [expr {$y0 + [dbu $::env(READOUT_STRIP)]}] $x1 $y1]]
dict for {name box} $regions {
    puts "halo: $name from [um [lindex $box 0]] [um [lindex $box 1]] to [um [lindex $box 2]] [um [lindex $box 3]] um"
}

set found {}
proc intruder {region what} {
    global found
    if {[llength $found] < 20} { puts "halo: $region holds $what" }
    lappend found $what
}

# Note the regions, columns and pins for the layout's GDS
if {[info exists ::env(GEOMETRY)] && $::env(GEOMETRY) ne ""} {
    set geometry [open $::env(GEOMETRY) w]
    dict for {name box} $regions {
        puts $geometry "region $name [join [lmap value $box { um $value }]]"
    }
    puts $geometry "macro [[$pixel getMaster] getName]"
    close $geometry
}

# Look for cells
foreach inst [$block getInsts] {
    if {$inst eq $pixel} continue
    set box [$inst getBBox]
    dict for {name region} $regions {
        if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region]} {
            intruder $name "cell [$inst getName] ([[$inst getMaster] getName])"
        }
    }
}

# Find each sensor supply's pad columns and the bottom of its macro pins
set sensor_nets $::env(SENSOR_SUPPLIES)
set columns [dict create]
set pin_bottom [dict create]
foreach name $sensor_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL check_halo: no net $name"
        exit 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pixel} {
            foreach shape [pin_shapes $iterm] {
                set bottom [lindex $shape 2]
                if {![dict exists $pin_bottom $name] || $bottom < [dict get $pin_bottom $name]} { dict set pin_bottom $name $bottom }
            }
        } elseif {[[$inst getMaster] isPad]} {
            dict lappend columns $name [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    if {![dict exists $columns $name]} {
        puts "halo: $name joins no pad, so none of its wires may cross the top halo"
        dict set columns $name {}
    }
    if {![dict exists $pin_bottom $name]} {
        puts "halo: $name joins no pin of $::env(PIXEL_INSTANCE), so none of its wires may cross the pixels"
        dict set pin_bottom $name $y1
    }
}

if {[info exists geometry]} {
    set geometry [open $::env(GEOMETRY) a]
    dict for {name spans} $columns {
        foreach span $spans { puts $geometry "column $name [um [lindex $span 0]] [um [lindex $span 1]]" }
        puts $geometry "pin_bottom $name [um [dict get $pin_bottom $name]]"
    }
    close $geometry
}

# Look at every wire; a sensor supply may come straight down its pad's
# column through the top halo onto its pins
set sensor_shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    set sensor [expr {$name in $sensor_nets}]
    set kind [expr {$sensor ? "sensor supply" : ([$net isSpecial] && [$net getSigType] in {POWER GROUND} ? "grid" : [string tolower [$net getSigType]])}]
    foreach shape [net_shapes $net] {
        set box [lrange $shape 1 4]
        dict for {region area} $regions {
            if {![boxes_overlap $box $area]} continue
            if {$sensor && $region in {top_halo pixel_area}} {
                set straight 0
                foreach column [dict get $columns $name] {
                    if {[lindex $box 0] >= [lindex $column 0] && [lindex $box 2] <= [lindex $column 1]} { set straight 1 }
                }
                if {$straight && ($region eq "top_halo" || [lindex $box 1] >= [dict get $pin_bottom $name])} {
                    incr sensor_shapes
                    continue
                }
            }
            intruder $region "$kind $name on [lindex $shape 0] at [um [lindex $box 0]] [um [lindex $box 1]]"
        }
    }
}
puts "halo: $sensor_shapes sensor supply shapes straight from their pads"

# Look for metal fill
foreach fill [$block getFills] {
    set rect [odb::Rect]
    $fill getRect $rect
    dict for {region area} $regions {
        if {[boxes_overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $area]} {
            intruder $region "fill on [[$fill getTechLayer] getName] at [um [$rect xMin]] [um [$rect yMin]]"
        }
    }
}

if {[llength $found]} {
    puts "FAIL check_halo: [llength $found] shapes in the halo or over the pixels"
    exit 1
}
puts "PASS check_halo: nothing in the halo or over the pixels but the sensor supplies"
