# Sensor supply straps

# Each analog pad stands over its macro pin. Its core-side pin is on Metal2
# and Metal3 only, and the core ring runs on TopMetal2 between the pads and
# the core, so a Metal3 strap passes under the ring into the top halo, where
# a via stack lifts it to TopMetal2 and a TopMetal2 strap lands on the pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pixel [$block findInst $pixel_instance]
set pixel_box [$pixel getBBox]
set strap_stack {Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Cut sizes, spacings and enclosures below and above of each via layer
set cut_rules {
    Via3 {0.19 0.29 0.05 0.05}
    Via4 {0.19 0.29 0.05 0.05}
    TopVia1 {0.42 0.42 0.1 0.61}
    TopVia2 {0.9 1.06 0.5 0.55}
}

# Make a via array that fills a box on one cut layer
proc sensor_via {name cut_layer width height} {
    global block tech cut_rules strap_stack
    lassign [dict get $cut_rules $cut_layer] cut spacing below above
    set index [lsearch -exact $strap_stack $cut_layer]
    set width [ord::dbu_to_microns $width]
    set height [ord::dbu_to_microns $height]
    set columns [expr {int(($width - 2 * $above + $spacing) / ($cut + $spacing))}]
    set rows [expr {int(($height - 2 * $above + $spacing) / ($cut + $spacing))}]
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer [lindex $strap_stack [expr {$index - 1}]]]
    $params setCutLayer [$tech findLayer $cut_layer]
    $params setTopLayer [$tech findLayer [lindex $strap_stack [expr {$index + 1}]]]
    foreach axis {X Y} {
        $params set${axis}CutSize [ord::microns_to_dbu $cut]
        $params set${axis}CutSpacing [ord::microns_to_dbu $spacing]
        $params set${axis}BottomEnclosure [ord::microns_to_dbu $below]
        $params set${axis}TopEnclosure [ord::microns_to_dbu $above]
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
}

# Find the pad's core-side pin and the macro pin under it
set straps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadAnalog"} continue
    set net [[$inst findITerm pad] getNet]
    set pad_pin ""
    foreach mpin [[[$inst findITerm pad] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal3"} continue
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [$inst getTransform] apply $box
            if {$pad_pin eq "" || [$box yMin] < [$pad_pin yMin]} { set pad_pin $box }
        }
    }
    set centre [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}]
    set macro_pin ""
    foreach iterm [$pixel getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set box [odb::Rect]
                $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                [$pixel getTransform] apply $box
                if {[$box xMin] < $centre && [$box xMax] > $centre} { set macro_pin $box }
            }
        }
    }
    if {$macro_pin eq ""} { error "sensor straps: no [$net getName] pin under [$inst getName]" }

    # Draw the Metal3 strap from the pad to the stack, the stack, and the
    # TopMetal2 strap onto the pin
    set x0 [$pad_pin xMin]
    set x1 [$pad_pin xMax]
    set stack_y1 [expr {[$pixel_box yMax] + [ord::microns_to_dbu 25.0]}]
    set stack_y0 [expr {[$pixel_box yMax] + [ord::microns_to_dbu 11.0]}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer Metal3] $x0 $stack_y0 $x1 [$pad_pin yMax] STRIPE
    foreach layer {Metal4 Metal5 TopMetal1} {
        odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $stack_y0 $x1 $stack_y1 STRIPE
    }
    odb::dbSBox_create $wire [$tech findLayer TopMetal2] [$macro_pin xMin] [$macro_pin yMin] \
        [$macro_pin xMax] $stack_y1 STRIPE
    set centre_y [expr {($stack_y0 + $stack_y1) / 2}]
    foreach cut_layer {Via3 Via4 TopVia1 TopVia2} {
        set via [sensor_via "sensor_[$inst getName]_$cut_layer" $cut_layer [expr {$x1 - $x0}] [expr {$stack_y1 - $stack_y0}]]
        odb::dbSBox_create $wire $via $centre $centre_y STRIPE
    }
    incr straps
}
puts "power: $straps sensor supply straps from the analog pads to the macro"
