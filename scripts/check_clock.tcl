# Clock insertion and skew from the CLK pad, flat

source [file join [file dirname [info script]] read_flat.tcl]
set estimate $::env(ESTIMATE)

# Give the arrival of a rising clk or clk_div2 source edge at a pin, midway
# between early and late, with the clock's name; nothing where no such edge
# arrives
proc source_rise_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach transition {r f} {
        if {[regexp "\\((clk|clk_div2) \\^\\) $transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2}]]
        }
    }
    return {}
}

# Find the registers that make the generated clocks
# A divider or a forwarding register is part of the clock's path, as a clock
# gate is, so its own clock pin is left out and the registers behind it are
# counted.
set generators {}
set registers [dict create]
foreach cell [all_registers] { dict set registers [get_full_name $cell] 1 }
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set pending [get_property $clock sources]
    set steps 0
    while {[llength $pending] && [incr steps] < 20} {
        set next {}
        foreach pin $pending {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set cell [get_cells -of_objects $driver]
                    set name [get_full_name $cell]
                    if {[dict exists $registers $name]} {
                        lappend generators $name
                        puts "clock: $name makes [get_name $clock], left out as part of its path"
                    } else {
                        lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
                    }
                }
            }
        }
        set pending $next
    }
}

# Gather the edge-triggered registers of both levels
set arrivals {}
set ranges [dict create]
set counts [dict create clk 0 clk_div2 0 other 0]
set partition_registers 0
set worst_pin ""
set earliest_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master] || $master eq "pixel_array" || [string match *gcp* $master]} continue
    if {[get_full_name $cell] in $generators} continue
    set found [source_rise_arrival $pin]
    if {![llength $found]} {
        dict incr counts other
        continue
    }
    lassign $found clock arrival
    dict incr counts $clock
    set name [get_full_name $pin]
    set level [expr {[string match "$::env(PARTITION_INSTANCE)/*" $name] ? "partition" : "chip"}]
    if {$level eq "partition"} { incr partition_registers }
    foreach group [list $clock $level] {
        if {![dict exists $ranges $group]} {
            dict set ranges $group [list $arrival $name $arrival $name]
        }
        lassign [dict get $ranges $group] early early_pin late late_pin
        if {$arrival < $early} { set early $arrival; set early_pin $name }
        if {$arrival > $late} { set late $arrival; set late_pin $name }
        dict set ranges $group [list $early $early_pin $late $late_pin]
    }
    lappend arrivals $arrival
    if {$worst_pin eq "" || $arrival > $worst} { set worst $arrival; set worst_pin $name }
    if {$earliest_pin eq "" || $arrival < $earliest} { set earliest $arrival; set earliest_pin $name }
}
if {![llength $arrivals]} {
    puts "FAIL check_clock: no register clocked from CLK"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock: %d registers on clk and %d on clk_div2, %d of them in %s; %d on other clocks left out" \
    [dict get $counts clk] [dict get $counts clk_div2] $partition_registers $::env(PARTITION_INSTANCE) [dict get $counts other]]
puts [format "clock: registers from %.3f ns (%s) to %.3f ns (%s), mean %.3f ns%s" \
    $earliest $earliest_pin $worst $worst_pin $mean $estimate]
dict for {group range} $ranges {
    lassign $range early early_pin late late_pin
    puts [format "clock: %-9s from %.3f ns (%s) to %.3f ns (%s), %.3f ns apart%s" \
        $group $early $early_pin $late $late_pin [expr {$late - $early}] $estimate]
}

# Add the pixel array's internal clock
set macro_pin [get_pins $::env(PIXEL_CLOCK_PIN)]
set found [source_rise_arrival $macro_pin]
if {![llength $found]} {
    puts "FAIL check_clock: no clk arrival at $::env(PIXEL_CLOCK_PIN)"
    exit 1
}
set macro_arrival [lindex $found 1]
set internal [expr {$macro_arrival + $::env(PIXEL_INSERTION)}]
puts [format "clock: %s at %.3f ns, its internal clock at %.3f ns, %.3f ns ahead of the mean register arrival (%.3f ns planned)%s" \
    $::env(PIXEL_CLOCK_PIN) $macro_arrival $internal [expr {$mean - $macro_arrival}] $::env(PIXEL_INSERTION) $estimate]

# Show the SRAMs' clock pins, which the tree clocks early on purpose
set sram_arrivals {}
foreach pin [get_pins -hierarchical */A_CLK] {
    set found [source_rise_arrival $pin]
    if {[llength $found]} { lappend sram_arrivals [lindex $found 1] }
}
if {[llength $sram_arrivals]} {
    puts [format "clock: %d SRAM clock pins from %.3f to %.3f ns, not counted in the skew" [llength $sram_arrivals] \
        [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}

# Judge insertion and skew over the registers and the macro's internal clock
set latest [expr {max($worst, $internal)}]
set skew [expr {$latest - min($earliest, $internal)}]
puts [format "clock: worst insertion %.3f ns, limit %.3f ns%s" $latest $::env(INSERTION_LIMIT) $estimate]
puts [format "clock: skew %.3f ns, limit %.3f ns%s" $skew $::env(SKEW_LIMIT) $estimate]
set misses {}
if {$latest > $::env(INSERTION_LIMIT)} { lappend misses "insertion" }
if {$skew > $::env(SKEW_LIMIT)} { lappend misses "skew" }
if {[llength $misses]} {
    puts "FAIL check_clock: [join $misses { and }] over the limit$estimate"
    exit 1
}
puts "PASS check_clock: insertion [format %.3f $latest] ns and skew [format %.3f $skew] ns within the limits$estimate"
