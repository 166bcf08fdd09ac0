# SRAM pin ties

# Share the ties of neighbouring SRAM pins
# The repair gives every constant pin a tie cell of its own, so that two
# neighbouring pins held at the same value come on two nets whose wires run
# side by side into the pins; at TRB2 two such wires were routed less than
# a Metal2 space apart (run 020). Pins next to each other at one value
# share a tie cell, up to the fanout limit, so that their wires are one net.
# A shared tie that ran past other pins to its group's next pin was routed
# too near their wires (run 023).
set tie_fanout 8
set ties_removed 0
foreach unit [dict keys $sram_plan] {
    set sram [block_instance $unit]
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [driver_of $net]
        set value ""
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] \
                && [llength [$net getITerms]] == 2} {
            set value [[[$driver getInst] getMaster] getName]
        }
        set box [$iterm getBBox]
        lappend pins [list $iterm [expr {$value eq "" ? "" : [$driver getInst]}] $value \
            [expr {([$box xMin] + [$box yMin]) / 2}]]
    }
    set pins [lsort -integer -index 3 $pins]

    # Walk the pins along the edge: a group holds next-door pins at one
    # value, and any other pin between them ends it
    set groups {}
    set group {}
    set value ""
    set tied 0
    foreach pin $pins {
        lassign $pin iterm tie master
        if {$master ne ""} { incr tied }
        if {$master eq "" || $master ne $value || [llength $group] == $tie_fanout} {
            if {[llength $group]} { lappend groups $group }
            set group {}
            set value $master
        }
        if {$master ne ""} { lappend group $pin }
    }
    if {[llength $group]} { lappend groups $group }

    # Keep the first pin's tie for its group
    # The shared ties are held, or each later repair gives every pin its
    # own tie again.
    foreach group $groups {
        set kept [lindex $group 0 1]
        set net [[$kept findITerm [expr {[string match *tiehi [[$kept getMaster] getName]] ? "L_HI" : "L_LO"}]] getNet]
        foreach pin [lrange $group 1 end] {
            lassign $pin iterm tie
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
            incr ties_removed
        }
        if {[llength $group] > 1} {
            $net setDoNotTouch 1
            $kept setDoNotTouch 1
        }
    }
    puts [format "sram ties: %-10s %3d tied pins on %3d ties" $unit $tied [llength $groups]]
}
puts "sram ties: $ties_removed ties removed"
