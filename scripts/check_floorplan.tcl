# Floorplan and scan check

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow aukiview]
source $flow_dir/settings.tcl
source $flow_dir/lookup.tcl

set misses 0
proc check {name ok detail} {
    global misses
    if {$ok} {
        puts "ok    $name: $detail"
    } else {
        puts "MISS  $name: $detail"
        incr misses
    }
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc rect {x0 y0 x1 y1} {
    set box [odb::Rect]
    $box init [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    return $box
}

# Find the loads of a net past the buffers and inverter pairs that repair put
# on it, with the number of inversions on the way
proc loads_through_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set loads [concat $loads [loads_through_buffers [[$inst findITerm X] getNet] $inverted]]
        } elseif {[string match sg13g2_inv_* $master]} {
            set loads [concat $loads [loads_through_buffers [[$inst findITerm Y] getNet] [expr {!$inverted}]]]
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# Find the net that a chain of buffers and inverter pairs starts from
proc source_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![string match sg13g2_inv_* $master]} { return $net }
        set before [driver_of [[$inst findITerm A] getNet]]
        if {$before eq "" || ![string match sg13g2_inv_* [[[$before getInst] getMaster] getName]]} { return $net }
        set net [[[$before getInst] findITerm A] getNet]
    }
}

# Read the placed layout
foreach lef [list $tech_lef $cell_lef $io_lef $bondpad_lef] { read_lef $lef }
foreach sram $sram_masters { read_lef $sram_lef_dir/$sram.lef }
read_lef $::env(PIXEL_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "check: [file tail $::env(PLACED_DEF)], core [um [$core dx]] x [um [$core dy]] um"

# Routing layers
check routing_layers [expr {$signal_layers eq "Metal1-Metal5"}] "signal layers $signal_layers in the settings"
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer {TopMetal1 TopMetal2} {
        if {[string first $layer [$wire getRawWireData]] >= 0} { lappend high [$net getName] }
    }
}
check signal_wires [expr {![llength $high]}] "[llength $high] signal nets above Metal5"

# Pixel array: orientation, place and halo
set pixel [$block findInst $pixel_instance]
set pixel_box [$pixel getBBox]
check pixel_orientation [expr {[$pixel getOrient] eq "R0"}] "$pixel_instance is [$pixel getOrient]"
set centre_offset [expr {abs(([$pixel_box xMin] + [$pixel_box xMax]) - ([$core xMin] + [$core xMax])) / 2}]
check pixel_centred [expr {[um $centre_offset] <= $site_width}] "[um $centre_offset] um off the core's centre line"
set top_margin [um [expr {[$core yMax] - [$pixel_box yMax]}]]
check pixel_top_margin [expr {abs($top_margin - $pixel_top_margin) < 0.01}] "top edge $top_margin um under the core's edge"
set x0 [um [$pixel_box xMin]]
set y0 [um [$pixel_box yMin]]
set x1 [um [$pixel_box xMax]]
set y1 [um [$pixel_box yMax]]
set keep_out [list \
    [rect [expr {$x0 - $pixel_halo}] $y0 $x0 [expr {$y1 + $pixel_halo}]] \
    [rect $x1 $y0 [expr {$x1 + $pixel_halo}] [expr {$y1 + $pixel_halo}]] \
    [rect $x0 $y1 $x1 [expr {$y1 + $pixel_halo}]] \
    $pixel_box]
set intruders {}
foreach inst [$block getInsts] {
    if {$inst eq $pixel || [[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} continue
    foreach box $keep_out {
        if {[overlaps [$inst getBBox] $box]} { lappend intruders [$inst getName]; break }
    }
}
check pixel_keep_out [expr {![llength $intruders]}] "[llength $intruders] cells in the macro or its halo [lrange $intruders 0 4]"

# Core straps stay off the pixel area and the halo; the readout strip's
# joints end inside the strip
set strip_top [expr {[$pixel_box yMin] + [ord::microns_to_dbu 122.0]}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            foreach box $keep_out {
                if {![overlaps $sbox $box]} continue
                if {$box eq $pixel_box && [$sbox yMax] <= $strip_top} continue
                lappend straps "[$net getName] [[$sbox getTechLayer] getName] [um [$sbox xMin]] [um [$sbox yMin]]"
                break
            }
        }
    }
}
check grid_keep_out [expr {![llength $straps]}] "[llength $straps] core supply shapes over the pixel area or in the halo [lrange $straps 0 2]"

# SRAMs: turned, pins facing as planned
foreach {unit plan} $sram_plan {
    set inst [block_instance $unit]
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set faces [expr {$pin_x > $centre ? "east" : "west"}]
    set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    check sram_$unit [expr {$turned && $faces eq [dict get $plan faces]}] \
        "[$inst getOrient], pins face $faces, planned [dict get $plan faces]"
}

# SRAM channels: each as wide as its wires need, measured from the pins to
# the next macro's halo, the pixel array's halo or the partition
set partition [$block findInst $partition_instance]
set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach units [concat [dict values $macro_columns] [dict get $partition_sides west] [dict get $partition_sides east]] {
    set first [block_instance [lindex $units 0]]
    set box [$first getBBox]
    set east [expr {[dict get $sram_plan [lindex $units 0] faces] eq "east"}]
    set edge [expr {$east ? [um [$box xMax]] : [um [$box xMin]]}]
    set y_low 1e9
    set y_high -1e9
    foreach unit $units {
        set unit_box [[block_instance $unit] getBBox]
        set y_low [expr {min($y_low, [um [$unit_box yMin]])}]
        set y_high [expr {max($y_high, [um [$unit_box yMax]])}]
    }
    set limit [expr {$east ? [um [$core xMax]] : [um [$core xMin]]}]
    set facing "the core's edge"
    foreach other $blocks {
        if {[lsearch -exact [lmap unit $units { block_instance $unit }] $other] >= 0} continue
        set other_box [$other getBBox]
        if {[um [$other_box yMax]] <= $y_low || [um [$other_box yMin]] >= $y_high} continue
        if {$other eq $pixel} {
            set margin $pixel_halo
        } elseif {[lsearch -exact $sram_masters [[$other getMaster] getName]] >= 0} {
            set margin $sram_back_halo
        } else {
            set margin 0.0
        }
        set near [expr {$east ? [um [$other_box xMin]] - $margin : [um [$other_box xMax]] + $margin}]
        if {($east && $near >= $edge && $near < $limit) || (!$east && $near <= $edge && $near > $limit)} {
            set limit $near
            set facing [$other getName]
        }
    }
    set width [expr {abs($limit - $edge)}]
    lassign [channel_width $units] needed wires
    check channel_[join $units _] [expr {$width >= $needed - 0.5}] \
        [format "%.1f um to %s, %.1f um needed for %d wires" $width $facing $needed $wires]
}

# Readout channel: clear between the partition and the pixel array from the
# core's west edge to the results ring's back, where TRB2 may rise into it
set partition_box [$partition getBBox]
set channel_height [um [expr {[$pixel_box yMin] - [$partition_box yMax]}]]
set channel_east [expr {[[[block_instance [lindex [dict get $partition_sides east] 0]] getBBox] xMax] + [ord::microns_to_dbu $sram_back_halo]}]
set crossing {}
foreach other $blocks {
    if {$other eq $pixel || $other eq $partition} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] >= $channel_east} continue
    if {[$other_box yMax] > [$partition_box yMax] && [$other_box yMin] < [$pixel_box yMin]} { lappend crossing [$other getName] }
}
check readout_channel [expr {![llength $crossing] && $channel_height >= $readout_channel - $row_height}] \
    [format "%.1f um high, %d macros across it %s" $channel_height [llength $crossing] [lrange $crossing 0 2]]

# Accumulators: every register of the moment accumulators in the strip
# under the partition and the program SRAMs, but for the record write
# registers at the results ring's pins
set astray {}
set accumulator_registers 0
set core_x0 [$core xMin]
foreach inst [$block getInsts] {
    if {![string match u_moment_acc.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match u_moment_acc.result_write_* [$inst getName]]} continue
    incr accumulator_registers
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] > [$partition_box yMin] || [$inst_box xMin] < $core_x0 || [$inst_box xMax] > [$partition_box xMax]} {
        lappend astray [$inst getName]
    }
}
check accumulator_strip [expr {$accumulator_registers > 0 && ![llength $astray]}] \
    "[expr {$accumulator_registers - [llength $astray]}] of $accumulator_registers accumulator registers in the strip [lrange $astray 0 1]"

# Pads on the edges of the pad order, in order
set die [$block getDieArea]
set pads_taken {}
foreach {edge names} $pad_order {
    set placed {}
    set wrong {}
    foreach name $names {
        if {[dict exists $supply_pad_masters $name]} {
            set master [dict get $supply_pad_masters $name]
            set candidates {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne $master || [$inst getName] in $pads_taken} continue
                if {$master eq "sg13g2_IOPadAnalog" && ![string match -nocase "*$name*" [$inst getName]]} continue
                lappend candidates [$inst getName]
            }
            set found [lindex [lsort -dictionary $candidates] 0]
            lappend pads_taken $found
            set inst [$block findInst $found]
        } else {
            set inst [pad_for_port $name]
        }
        set box [$inst getBBox]
        set side [dict create \
            north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
            east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $side] 0]
        if {$nearest ne $edge} { lappend wrong "$name on $nearest" }
        lappend placed [expr {$edge in {north south} ? [$box xMin] : -[$box yMin]}]
    }
    set in_order [expr {$placed eq [lsort -integer $placed]}]
    check pads_$edge [expr {![llength $wrong] && $in_order}] \
        "[llength $names] pads, [llength $wrong] off the edge [lrange $wrong 0 2], [expr {$in_order ? {in order} : {out of order}}]"
}

# Utilization of the core less the pixel array, the SRAMs, the partition and
# their halos
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set taken [expr {([um [$pixel_box getDX]] + 2 * $pixel_halo) * ([um [$pixel_box getDY]] + $pixel_halo)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || $inst eq $pixel} continue
    set box [$inst getBBox]
    set west 0.0
    set east 0.0
    set vertical 0.0
    if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
        set pins_west [expr {[$inst getOrient] eq "R270"}]
        set west [expr {$pins_west ? $sram_halo : $sram_back_halo}]
        set east [expr {$pins_west ? $sram_back_halo : $sram_halo}]
        set vertical $sram_back_halo
    }
    set x0 [expr {max([um [$box xMin]] - $west, [um [$core xMin]])}]
    set x1 [expr {min([um [$box xMax]] + $east, [um [$core xMax]])}]
    set y0 [expr {max([um [$box yMin]] - $vertical, [um [$core yMin]])}]
    set y1 [expr {min([um [$box yMax]] + $vertical, [um [$core yMax]])}]
    set taken [expr {$taken + ($x1 - $x0) * ($y1 - $y0)}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $taken}]
set utilization [expr {100.0 * $cell_area / $free}]
check utilization [expr {$utilization <= $utilization_max}] [format "%.1f%% of %.0f um2, at most %.0f%%" $utilization $free $utilization_max]

# Scan chains: SCAN_IN, the partition, lockup latches, chip flops, SCAN_OUT
set test_mode [[[pad_for_port TEST_MODE] findITerm p2c] getNet]
set stitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [[[pad_for_port "SCAN_IN\[$chain\]"] findITerm p2c] getNet]
    set partition_in [[$partition findITerm "scan_in\[$chain\]"] getNet]
    set direct [expr {$partition_in ne "NULL" && [source_of $partition_in] eq [source_of $scan_in]}]
    check scan_in_$chain $direct "the partition's scan_in\[$chain\] is on SCAN_IN\[$chain\]"

    # Walk from the partition's scan_out to the SCAN_OUT gate
    set scan_out_pad [pad_for_port "SCAN_OUT\[$chain\]"]
    set gate [driver_of [source_of [[$scan_out_pad findITerm c2p] getNet]]]
    set gate [expr {$gate eq "" ? "" : [$gate getInst]}]
    set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set lockups 0
    set last_root [clock_root [$partition findITerm clk]]
    set first_link ""
    set broken ""
    set reached 0
    set unlocked {}
    set flipped {}
    set last_flop ""
    while {$net ne "NULL"} {
        set next {}
        foreach load [loads_through_buffers $net] {
            lassign $load iterm inverted
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $lockup_master) || $inst eq $gate} {
                lappend next $iterm
                if {$inverted} { lappend flipped [$inst getName] }
            }
        }
        if {[llength $next] != 1} { set broken "[llength $next] chain loads on [$net getName]"; break }
        set inst [[lindex $next 0] getInst]
        if {$inst eq $gate} {
            set reached 1
            break
        }
        if {$first_link eq ""} { set first_link [[$inst getMaster] getName] }
        if {[[$inst getMaster] getName] eq $lockup_master} {
            incr lockups
            set last_root ""
        } else {
            set root [clock_root [$inst findITerm CLK]]
            if {$last_root ne "" && $root ne $last_root} {
                lappend unlocked "[$inst getName] ([lindex $root 0] after [lindex $last_root 0])"
            }
            set last_root $root
            set last_flop $inst
            incr flops
            dict set stitched [$inst getName] $chain
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { set broken "[$inst getName] drives nothing" }
    }
    check scan_chain_$chain [expr {$reached && $broken eq ""}] \
        "the partition's scan_out\[$chain\], $lockups lockup latches and $flops chip flops to SCAN_OUT\[$chain\] $broken"
    check scan_handover_$chain [expr {$first_link eq $lockup_master}] "the partition's scan_out\[$chain\] goes to a $first_link"
    set last_name [expr {$last_flop eq "" ? "" : [$last_flop getName]}]
    check scan_end_$chain [expr {$last_flop ne "" && ![string match "*sync*stage1*" $last_name]}] \
        "the chip segment ends on $last_name"
    check scan_polarity_$chain [expr {![llength $flipped]}] "[llength $flipped] chain links inverted [lrange $flipped 0 1]"
    check scan_lockups_$chain [expr {![llength $unlocked]}] \
        "[llength $unlocked] changes of clock branch or edge without a lockup latch [lrange $unlocked 0 1]"
    set gated 0
    if {$gate ne "" && $last_flop ne ""} {
        set inputs [lmap pin [$gate getITerms] { expr {[$pin isInputSignal] ? [source_of [$pin getNet]] : [continue]} }]
        set gated [expr {[string match sg13g2_and2_* [[$gate getMaster] getName]] && [source_of $test_mode] in $inputs}]
    }
    check scan_out_$chain $gated "SCAN_OUT\[$chain\] is the chip segment's end gated by TEST_MODE"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
check scan_coverage [expr {[dict size $stitched] == $scan_flops}] "[dict size $stitched] of $scan_flops scan flops on a chain"

if {$misses} {
    puts "check: $misses misses"
    exit 1
}
puts "check: all passed"
exit 0
