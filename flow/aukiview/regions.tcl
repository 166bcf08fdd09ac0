# Capture regions

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

# Find the registers that a set of output pins feeds, straight or through a
# few gates of low fanout: the buffers, bank mux and enable hold mux that
# synthesis puts between a pin and its register
proc captured_by {iterms {depth 5}} {
    set found {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 5} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad]} continue
            if {[$master isSequential]} {
                if {[[$load getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
            } elseif {$depth > 0} {
                set outputs [lmap output [$inst getITerms] { expr {[$output isOutputSignal] ? $output : [continue]} }]
                foreach register [captured_by $outputs [expr {$depth - 1}]] { dict set found [$register getName] $register }
            }
        }
    }
    return [dict values $found]
}

# Find the registers that drive a set of input pins, straight or through a
# few gates: the address and write muxes in front of the SRAMs
proc launched_into {iterms {depth 0}} {
    set found {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
            } elseif {$depth > 0} {
                set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
                foreach register [launched_into $inputs [expr {$depth - 1}]] { dict set found [$register getName] $register }
            }
        }
    }
    return [dict values $found]
}

# Keep a set of cells inside one box
proc hold_in {name insts x0 y0 x1 y1} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    foreach inst $insts { $region addInst $inst }
    puts [format "regions: %-16s %4d cells in %7.1f %7.1f %7.1f %7.1f" $name [llength $insts] $x0 $y0 $x1 $y1]
    return $region
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# SRAM registers in front of the pins
# The read data leave 5.2 ns after the clock at the slow corner, so the
# registers that take them sit in a band just past the halo on the pin side,
# as long as the SRAMs that feed them. The registers that drive the address,
# enable and write data through the muxes in front of the pins join them,
# unless they serve SRAMs of another group too.
set band $register_band
set sram_groups [concat [dict values $macro_columns] [dict get $partition_sides west] [dict get $partition_sides east]]
set launchers {}
foreach units $sram_groups {
    set inputs {}
    foreach unit $units {
        foreach iterm [[block_instance $unit] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
                lappend inputs $iterm
            }
        }
    }
    foreach register [launched_into $inputs 3] { dict lappend launchers [$register getName] $units }
}
foreach units $sram_groups {
    set outputs {}
    set y0 1e9
    set y1 -1e9
    foreach unit $units {
        set inst [block_instance $unit]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        lassign [box_um $inst] x_min y_min x_max y_max
        set y0 [expr {min($y0, $y_min)}]
        set y1 [expr {max($y1, $y_max)}]
    }
    if {[dict get $sram_plan [lindex $units 0] faces] eq "east"} {
        set x0 [expr {$x_max + $sram_halo}]
        set x1 [expr {$x0 + $sram_register_band}]
    } else {
        set x1 [expr {$x_min - $sram_halo}]
        set x0 [expr {$x1 - $sram_register_band}]
    }
    set members [captured_by $outputs]
    dict for {name groups} $launchers {
        if {[llength [lsort -unique $groups]] == 1 && [lindex $groups 0] eq $units} {
            lappend members [$block findInst $name]
        }
    }
    set members [lsort -unique $members]
    hold_in [join $units _] $members $x0 $y0 $x1 $y1
}

# Beat capture and row strobe registers under the readout strip
set pixel [$block findInst $pixel_instance]
set pixel_outputs {}
set pixel_inputs {}
foreach iterm [$pixel getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm isOutputSignal]} { lappend pixel_outputs $iterm } elseif {[$iterm isInputSignal]} { lappend pixel_inputs $iterm }
}
lassign [box_um $pixel] x_min y_min x_max y_max
hold_in readout [concat [captured_by $pixel_outputs] [launched_into $pixel_inputs]] \
    $x_min [expr {$y_min - $band}] $x_max $y_min

# Load bus registers over the partition's north edge
set partition [$block findInst $partition_instance]
lassign [box_um $partition] x_min y_min x_max y_max
set load_pins [lmap iterm [$partition getITerms] { expr {[string match load_* [[$iterm getMTerm] getName]] ? $iterm : [continue]} }]
hold_in load_bus [launched_into $load_pins] $x_min $y_max $x_max [expr {$y_max + $band}]

# Find a unit's registers that no region holds yet, with the logic in front
# of every register of the unit, up to other registers, blocks, pads and
# cells that a region holds
proc unit_cells {unit} {
    set members {}
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $unit.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        if {[$inst getRegion] eq "NULL"} { dict set members [$inst getName] $inst }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend pending [$iterm getNet] }
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isPad] || [$master isSequential]} continue
        if {[$inst getRegion] ne "NULL" || [string match sg13g2_tie* [$master getName]]} continue
        dict set members [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    return [dict values $members]
}

# Moment accumulators in the strip under the partition
# The registers go there with the logic in front of them, the record
# selection before the write registers at the results ring included, since a
# region keeps other cells out: one that held the registers alone pushed
# their adders out, and the record selection, left out, went to the mouth of
# the ring's channel and took eight wires a bit up the channel. Left free,
# the placer drew the accumulators up the right column.
# The strip runs from the core's west edge, under the program SRAMs, to
# the partition's east edge: under the partition alone the accumulators
# filled their region past what legalization could seat (run 023).
# Raised under the program SRAMs, the region drew the accumulators up to
# the mouth of their channel, which overflowed (run 023).
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strip_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set port_top [expr {$core_y0 + $result_port_band}]
hold_in accumulators [unit_cells u_moment_acc] $strip_x0 $port_top $x_max $y_min

# Result port along the bottom edge, over its pads, with its logic
set port_pins {}
foreach port [$block getBTerms] {
    if {![string match DOUT* [$port getName]]} continue
    set pad [pad_for_port [$port getName]]
    lappend port_pins [$pad findITerm c2p]
}
set results_box [box_um [block_instance u_results]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
# The forwarded clock's register takes the divider's state half a period
# after it changes, so the registers that feed it stand beside it
set port_registers [launched_into $port_pins]
foreach register $port_registers {
    if {[[[$register findITerm Q] getNet] getName] ne [[[[pad_for_port DOUT_CLK] findITerm c2p] getNet] getName]} continue
    set port_registers [concat $port_registers [launched_into [list [$register findITerm D]] 2]]
}

# Divider beside the forwarded clock's register
# The divided clock's register, its buffer and its test mux stand together
# over the DOUT_CLK pad. Held only by the result port's region, the
# register went 800 um from its buffer and mux, and the divided clock
# reached the DOUT registers 3.9 ns after the CLK pad (run 023).
set divider_cells {}
set inst [$block findInst $divider_buffer_cell]
lappend divider_cells $inst
while {![[$inst getMaster] isSequential]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    lappend divider_cells $inst
}
foreach mux $test_clock_muxes {
    if {[string match *div2* $mux]} { lappend divider_cells [$block findInst $mux] }
}
set dout_clock_x [lindex [box_um [pad_for_port DOUT_CLK]] 0]
hold_in divider $divider_cells [expr {$dout_clock_x - 20.0}] $core_y0 [expr {$dout_clock_x + 40.0}] $port_top
set port_cells [lsort -unique [concat $port_registers [unit_cells u_dout_port]]]
set port_cells [lmap cell $port_cells { expr {$cell in $divider_cells ? [continue] : $cell} }]
hold_in result_port $port_cells $core_x0 $core_y0 [expr {[lindex $results_box 0] - $sram_halo}] $port_top
