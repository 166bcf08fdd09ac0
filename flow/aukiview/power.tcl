# Power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Core supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Sensor supplies, on nets of their own
# They join the macro's pins only and never the core grid or the pad ring.
foreach name $sensor_supplies {
    set use [expr {$name eq "AVSS" ? "-ground" : "-power"}]
    add_global_connection -net $name -inst_pattern "^$pixel_instance\$" -pin_pattern "^$name\$" $use
}
global_connect

# Put each analog pad and its bond pad on the supply that the pad order
# gives it, so that the pad and bond pad pins, which overlap, share a net
set analog_pads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadAnalog"} continue
    set supply ""
    foreach name $sensor_supplies {
        if {[string match -nocase "*$name*" [$inst getName]]} { set supply $name }
    }
    if {$supply eq ""} { error "power: analog pad [$inst getName] serves no sensor supply" }
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} { error "power: analog pad [$inst getName] has no bond pad" }
    set net [$block findNet $supply]
    foreach iterm [list [$inst findITerm pad] [$bond findITerm pad]] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    incr analog_pads
}
puts "power: $analog_pads analog pads and their bond pads on the sensor supplies"

# Give each sensor supply a port on its bond pads' Metal5, as the core and
# I/O supplies have, so that the abstract and the GDS name its pins
set metal5 [$tech findLayer Metal5]
foreach name $sensor_supplies {
    set net [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [expr {$name eq "AVSS" ? "GROUND" : "POWER"}]
    $port setIoType INPUT
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $bondpad_master} continue
        set box [[$iterm getInst] getBBox]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
    puts "power: port $name on [llength [$port getBPins]] bond pads"
}

# Core grid
# Metal1 rails, TopMetal1 straps north to south and TopMetal2 straps east to
# west, VDD and VSS alternating every 80 um. The TopMetal1 straps sit on the
# pitch of the readout strip's supply pins, so that each strap below the
# macro runs into one pin. They are 4 um wide, since the via stacks down to
# the rails close Metal2 and Metal4 under them and the columns in front of
# the turned SRAMs' pins have only those two layers to run north to south;
# the TopMetal2 straps are 10 um wide. The ring takes 10 um for each net with
# the 5 um that long TopMetal2 wires need between them, 4 um off the core,
# inside the 30 um gap to the pad ring, and is fed from the six VDD and VSS
# pad pairs through the pad ring's own rails. The via stacks from the
# straps down to the rails take two columns of cuts: across the whole strap
# they closed two tracks in three of Metal2 and Metal4 on every strap
# column, and global routing overflowed there (run 023), while a rail
# between two straps draws only microamperes.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
set strap_width 10.0
set strap_pitch 160.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set tm1_width 4.0
set tm1_spacing [expr {$strap_pitch / 2 - $tm1_width}]
set pixel_box [[$block findInst $pixel_instance] getBBox]
set first_vdd_pin_centre 40.0
set vdd_offset [expr {fmod([ord::dbu_to_microns [$pixel_box xMin]] + $first_vdd_pin_centre - $core_x0, $strap_pitch)}]
if {$vdd_offset >= $strap_pitch / 2} {
    set tm1_first GROUND
    set tm1_offset [expr {$vdd_offset - $strap_pitch / 2}]
} else {
    set tm1_first POWER
    set tm1_offset $vdd_offset
}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $strap_width -spacings 5.0 \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $strap_pitch \
    -spacing $tm1_spacing -offset $tm1_offset -starts_with $tm1_first -extend_to_core_ring
# The partition's own TopMetal2 fill leaves 24 um lanes for these straps,
# every 80 um from 40 um over its bottom edge, so the straps take their
# offset from the partition's place.
set partition_y0 [ord::dbu_to_microns [[[$block findInst $partition_instance] getBBox] yMin]]
set tm2_offset [expr {fmod($partition_y0 - $core_y0 + $partition_strap_lane, $strap_pitch / 2)}]
if {$tm2_offset < $strap_pitch / 4} { set tm2_offset [expr {$tm2_offset + $strap_pitch / 2}] }
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset $tm2_offset -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The turned SRAMs' Metal4 supply stripes run east to west, under TopMetal1
# straps of their own.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width 6.0 -pitch 40.0 -offset 10.0 -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# Partition, joined from TopMetal2 onto its TopMetal1 pins
define_pdn_grid -macro -name partition -instances "^$partition_instance\$"
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Take the core straps out of the macro's top halo
# The TopMetal2 straps follow the partition's fill lanes, and one of them
# fell in the top halo, where it shorted the sensor supplies' straps (run
# 024); no core strap may enter a halo.
set pixel_box [[$block findInst $pixel_instance] getBBox]
set halo_y0 [$pixel_box yMax]
set halo_y1 [expr {[$pixel_box yMax] + [ord::microns_to_dbu $pixel_halo]}]
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMax] <= $halo_y0 || [$sbox yMin] >= $halo_y1} continue
            if {[$sbox xMax] <= [$pixel_box xMin] || [$sbox xMin] >= [$pixel_box xMax]} continue
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "power: $removed core supply shapes taken out of the macro's top halo"

# Take the core straps off the partition
# The partition's abstract closes TopMetal1 only over its own straps, so the
# grid ran a core strap over its east edge; the partition's TopMetal1 fill
# lies under it. Every core shape of TopMetal1 within the clearance of the
# partition's outline is cut back to the clearance, and the vias on the cut
# parts go with them. The TopMetal2 straps cross the partition on its fill
# lanes and keep their vias onto its pins. The Metal1 rails end 1.44 um from
# the partition with the rows, clear of its Metal1 fill 2.5 um inside.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set partition_inst [$block findInst $partition_instance]
set pbox [$partition_inst getBBox]
set clear [ord::microns_to_dbu $partition_grid_clearance]
set zx0 [expr {[$pbox xMin] - $clear}]
set zy0 [expr {[$pbox yMin] - $clear}]
set zx1 [expr {[$pbox xMax] + $clear}]
set zy1 [expr {[$pbox yMax] + $clear}]
# The partition's own supply pins on TopMetal1, onto which the TopMetal2
# straps drop their vias
set partition_pins {}
foreach iterm [$partition_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
            set box [odb::Rect]
            $box init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
            [$partition_inst getTransform] apply $box
            lappend partition_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc on_partition_pin {sbox pins} {
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} { return 1 }
    }
    return 0
}
set cut_wires 0
set cut_vias 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMax] <= $zx0 || [$sbox xMin] >= $zx1 || [$sbox yMax] <= $zy0 || [$sbox yMin] >= $zy1} continue
            if {[$sbox isVia]} {
                set kind [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$kind getTopLayer] ne $tm1 && [$kind getBottomLayer] ne $tm1} continue
                if {[$kind getTopLayer] eq $tm2 && [on_partition_pin $sbox $partition_pins]} continue
                odb::dbSBox_destroy $sbox
                incr cut_vias
                continue
            }
            set layer [$sbox getTechLayer]
            if {$layer ne $tm1} continue
            # Keep the parts outside the clearance: below, above, west and east
            set type [$sbox getWireShapeType]
            set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
            foreach part [list [list $x0 $y0 $x1 $zy0] [list $x0 $zy1 $x1 $y1] \
                    [list $x0 [expr {max($y0, $zy0)}] $zx0 [expr {min($y1, $zy1)}]] \
                    [list $zx1 [expr {max($y0, $zy0)}] $x1 [expr {min($y1, $zy1)}]]] {
                lassign $part px0 py0 px1 py1
                if {$px1 > $px0 && $py1 > $py0} {
                    odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $type
                }
            }
            odb::dbSBox_destroy $sbox
            incr cut_wires
        }
    }
}
puts "power: $cut_wires core TopMetal1 shapes cut back and $cut_vias vias removed within $partition_grid_clearance um of the partition"

# Feed the readout channel from the ring on both sides
# The grid's TopMetal2 straps through the channel end at the last TopMetal1
# strap they cross, short of the columns beside it, so that the readout
# strip's 12 mA came in from one side only: sign-off read a 3.6% static
# drop on VDD at the channel's west end (run 024). A VDD strap of TopMetal2
# runs from ring to ring at the height of the west VDD pad's feed, where no
# other supply's feed lies, with a via array onto every VDD strap of
# TopMetal1 that it crosses and onto the ring's far side.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set vdd [$block findNet VDD]
set channel_y0 [ord::microns_to_dbu $partition_top]
set channel_y1 [$pixel_box yMin]
set feed ""
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2} continue
        if {[$sbox xMax] > [ord::microns_to_dbu $core_x0] || [$sbox yMin] < $channel_y0 || [$sbox yMax] > $channel_y1} continue
        if {$feed eq "" || [$sbox getDY] > [$feed getDY]} { set feed $sbox }
    }
}
if {$feed eq ""} { error "power: no VDD pad feed on the west side of the readout channel" }
set ring_x0 [$feed xMin]
set ring_x1 ""
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1 || [$sbox getDY] < [ord::microns_to_dbu 1000.0]} continue
        if {[$sbox xMin] >= [ord::microns_to_dbu $core_x1]} { set ring_x1 [$sbox xMax] }
    }
}
if {$ring_x1 eq ""} { error "power: no east ring side of VDD on TopMetal1" }
set strap_y0 [$feed yMin]
set strap_y1 [$feed yMax]
foreach name {VSS AVDD AVSS VRST} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2} continue
            if {[$sbox yMax] + [ord::microns_to_dbu 2.0] > $strap_y0 && [$sbox yMin] - [ord::microns_to_dbu 2.0] < $strap_y1} {
                error "power: $name's TopMetal2 at [ord::dbu_to_microns [$sbox yMin]] um lies in the way of the readout channel's VDD strap"
            }
        }
    }
}
set wire [lindex [$vdd getSWires] 0]
odb::dbSBox_create $wire $tm2 $ring_x0 $strap_y0 $ring_x1 $strap_y1 STRIPE

# Drop a via array onto each VDD TopMetal1 strap it crosses
set via_cut 0.9
set via_space 1.06
set vias 0
set crossings {}
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1} continue
        if {[$sbox yMax] < $strap_y1 || [$sbox yMin] > $strap_y0} continue
        if {[$sbox xMax] <= $ring_x0} continue
        lappend crossings $sbox
    }
}

# Leave out a crossing where a via onto TopMetal2 is there already, the
# west VDD pad's feed onto the ring
set existing {}
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set kind [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[$kind getTopLayer] eq $tm2 && [$sbox yMax] > $strap_y0 && [$sbox yMin] < $strap_y1} { lappend existing $sbox }
    }
}
set crossings [lmap sbox $crossings {
    set taken 0
    foreach via $existing {
        if {[$via xMax] > [$sbox xMin] && [$via xMin] < [$sbox xMax]} { set taken 1 }
    }
    expr {$taken ? [continue] : $sbox}
}]
foreach sbox $crossings {
    set width [ord::dbu_to_microns [$sbox getDX]]
    set height [ord::dbu_to_microns [expr {$strap_y1 - $strap_y0}]]
    set via [odb::dbVia_create $block "readout_vdd_via_$vias"]
    set params [$via getViaParams]
    $params setBottomLayer $tm1
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer $tm2
    foreach axis {X Y} {
        $params set${axis}CutSize [ord::microns_to_dbu $via_cut]
        $params set${axis}CutSpacing [ord::microns_to_dbu $via_space]
        $params set${axis}BottomEnclosure [ord::microns_to_dbu 0.5]
        $params set${axis}TopEnclosure [ord::microns_to_dbu 0.55]
    }
    $params setNumCutRows [expr {max(1, int(($height - 1.1 + $via_space) / ($via_cut + $via_space)))}]
    $params setNumCutCols [expr {max(1, int(($width - 1.1 + $via_space) / ($via_cut + $via_space)))}]
    $via setViaParams $params
    odb::dbSBox_create $wire $via [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {($strap_y0 + $strap_y1) / 2}] STRIPE
    incr vias
}
puts [format "power: a VDD strap through the readout channel at %.2f um, on %d TopMetal1 straps" \
    [ord::dbu_to_microns $strap_y0] $vias]

# Join the readout strip's supply pins
# The core straps stop short of the macro's edge. A TopMetal1 patch of each
# pin's width runs from the end of the strap below into the pin.
set tm1 [$tech findLayer TopMetal1]
set pixel [$block findInst $pixel_instance]
set joined 0
foreach iterm [$pixel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
    set wire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
            if {[$pin_box getTechLayer] ne $tm1} continue
            set box [odb::Rect]
            $box init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
            [$pixel getTransform] apply $box
            set reach 0
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox getTechLayer] ne $tm1 || [$sbox isVia]} continue
                    if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} continue
                    if {[$sbox yMax] > [$box yMin]} continue
                    set reach [expr {max($reach, [$sbox yMax])}]
                }
            }
            if {!$reach} { error "no strap under the [$net getName] pin at [ord::dbu_to_microns [$box xMin]] um" }
            odb::dbSBox_create $wire $tm1 [$box xMin] [expr {$reach - [ord::microns_to_dbu 1.0]}] \
                [$box xMax] [$box yMax] STRIPE
            incr joined
        }
    }
}
puts "power: $joined readout strip supply pins joined to the core straps"

# Run the sensor supplies from their pads to the macro
source $::env(FLOW_DIR)/sensor_straps.tcl

# Check that every supply shape and pin reaches the grid
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "power: parts of $net are cut off from the grid" }
}
