# Instance lookup

# Find a block instance by its unit's name
proc block_instance {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {$name eq $unit || [string match "$unit.*" $name] || [string match "$unit/*" $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one block instance for $unit, found [llength $found]" }
    return [lindex $found 0]
}

# Find the pad cell of a port
proc pad_for_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
    error "port $name reaches no pad cell"
}

# Find the driving instance pin of a net, or nothing at a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Trace a clock pin back to the mux, pad or port that roots its branch,
# counting the inversions on the way
proc clock_root {clock_pin} {
    set net [$clock_pin getNet]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list [$net getName] $inverted]
}

# Count the signal pins of an instance that carry logic, leaving out those
# held by tie cells
proc used_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "" && $driver ne $iterm && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        incr count
    }
    return $count
}

# Give the width of the channel in front of a set of SRAMs: their used pins
# and the wires that pass, over the tracks that global routing may take,
# with the supply straps, and at least the pin-side halo with the register
# band
proc channel_width {units} {
    global sram_plan vertical_tracks_per_um routing_share channel_straps sram_halo sram_register_band
    set wires 0
    foreach unit $units {
        incr wires [used_pins [block_instance $unit]]
        incr wires [dict get $sram_plan $unit passing]
    }
    set needed [expr {$wires / ($vertical_tracks_per_um * $routing_share) + $channel_straps}]
    return [list [expr {max($needed, $sram_halo + $sram_register_band)}] $wires]
}

# Print setup and hold slack at each corner
proc report_corners {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

# Give a clock pin's rising arrival at a corner, midway between early and
# late
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}
