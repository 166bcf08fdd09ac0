# Clock tree balance

# Find the clock pins of registers and SRAMs that a net reaches through the
# tree's buffers and inverters
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
            } elseif {[$master getName] eq $::clock_gate_master} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[$master isSequential] || [[$iterm getMTerm] getName] eq "A_CLK"} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Give the mean slow-corner arrival of the rising clk edge at a tap's
# sinks; the falling-edge register and the latches are left out
proc tap_arrival {tap} {
    set sum 0.0
    set count 0
    foreach pin [tree_sinks [[[[ord::get_db_block] findInst $tap] findITerm X] getNet]] {
        if {[catch {clock_pin_arrival $pin slow} arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "clock balance: $tap reaches no sinks" }
    expr {$sum / $count}
}

# Delay a tap with buffers ahead of it until its sinks reach a target,
# each buffer timed in its legal place
proc delay_tap {tap target} {
    global clock_delay_master
    set inst [[ord::get_db_block] findInst $tap]
    set location [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] { ord::dbu_to_microns $value }]
    set arrival [tap_arrival $tap]
    set added 0
    while {$target - $arrival > 0.05 && $added < 20} {
        insert_buffer -buffer_cell $clock_delay_master -load_pins [get_pins $tap/A] -location $location \
            -buffer_name ${tap}_delay -net_name ${tap}_delay
        detailed_placement
        estimate_parasitics -placement
        set arrival [tap_arrival $tap]
        incr added
    }
    puts [format "clock balance: %-16s %2d buffers ahead, sinks at %.3f ns for %.3f" $tap $added $arrival $target]
}

# Bring the registers' trees to the latest of them, and the SRAMs' trees
# the SRAM lead ahead of that
set arrivals {}
foreach tap $clock_register_taps {
    dict set arrivals $tap [tap_arrival $tap]
    puts [format "clock balance: %-16s sinks at %.3f ns" $tap [dict get $arrivals $tap]]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach tap $clock_register_taps {
    delay_tap $tap $target
}
foreach tap $clock_sram_taps {
    delay_tap $tap [expr {$target - $clock_sram_lead}]
}

# Delay the divided clock's tree to the mean register arrival
# With the divider's data buffer beside its register, the DOUT registers
# came 0.3 to 0.4 ns ahead of the mean, and up to 0.68 ns from the latest
# register of clk.
proc divided_arrival {sinks} {
    set sum 0.0
    set count 0
    foreach pin $sinks {
        with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
        if {![regexp {\(clk_div2 \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} continue
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {!$count} { error "clock balance: no clk_div2 arrival at the divided clock's registers" }
    expr {$sum / $count}
}
set divider_mux [[ord::get_db_block] findInst [get_full_name [get_cells *u_clock_reset*u_div2_mux*]]]
set divided_net [[$divider_mux findITerm X] getNet]
set divided_sinks [tree_sinks $divided_net]
set location [lmap value [list [[$divider_mux getBBox] xMin] [[$divider_mux getBBox] yMin]] { ord::dbu_to_microns $value }]
set mean [mean_clock_arrival clk slow]
set arrival [divided_arrival $divided_sinks]
set added 0
while {$mean - $arrival > 0.05 && $added < 10} {
    set loads {}
    foreach iterm [$divided_net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    insert_buffer -buffer_cell $clock_delay_master -load_pins $loads -location $location \
        -buffer_name divided_clock_delay -net_name divided_clock_delay
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set arrival [divided_arrival $divided_sinks]
    incr added
}
puts [format "clock balance: clk_div2 registers %d buffers ahead, at %.3f ns for a mean of %.3f" $added $arrival $mean]

# Delay the macro's clock pin to its insertion ahead of the mean
set mean [mean_clock_arrival clk slow]
set arrival [clock_pin_arrival $pixel_clock_pin slow]
set added 0
while {$mean - $arrival > $pixel_clock_lead + 0.05 && $added < 10} {
    insert_buffer -buffer_cell $clock_delay_master -load_pins [get_pins $pixel_clock_pin] \
        -buffer_name pixel_clock_delay -net_name pixel_clock_delay
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set arrival [clock_pin_arrival $pixel_clock_pin slow]
    incr added
}
puts [format "clock balance: %s %d buffers ahead, %.3f ns ahead of the mean register arrival" \
    $pixel_clock_pin $added [expr {$mean - $arrival}]]
