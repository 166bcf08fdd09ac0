# Shapes of nets and pins

# Give a wire box as {layer x0 y0 x1 y1} in database units; a via gives one
# shape whose layer is the list of its two metal layers, so that it joins
# the wires on both
proc box_shapes {box} {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$box isVia]} {
        return [list [list [[$box getTechLayer] getName] {*}$corners]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[catch {$box getBlockVia} block_via] ? [$box getVia] : $block_via}]
    }
    list [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {*}$corners]
}

# Give the shapes of a net's special and routed wires
proc net_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend shapes {*}[box_shapes $box]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                lappend shapes {*}[box_shapes [$path_shape cget -shape]]
            }
        }
    }
    return $shapes
}

# Give the shapes of an instance pin where the instance stands
# OpenROAD's transform takes no box from Tcl, so the orientation is applied
# by hand.
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set xs {}
            set ys {}
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                switch $orient {
                    R0 { set point [list $x $y] }
                    MX { set point [list $x [expr {-$y}]] }
                    MY { set point [list [expr {-$x}] $y] }
                    R180 { set point [list [expr {-$x}] [expr {-$y}]] }
                    R90 { set point [list [expr {-$y}] $x] }
                    R270 { set point [list $y [expr {-$x}]] }
                    MXR90 { set point [list $y $x] }
                    MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
                }
                lappend xs [expr {[lindex $point 0] + $ox}]
                lappend ys [expr {[lindex $point 1] + $oy}]
            }
            lappend shapes [list [$layer getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
    }
    return $shapes
}

# Tell whether two boxes share some area
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
