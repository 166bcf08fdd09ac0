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
