# Pixel array interface budgets

source [file join [file dirname [info script]] read_flat.tcl]
set estimate $::env(ESTIMATE)
set macro $::env(PIXEL_INSTANCE)
set period [get_property [get_clocks clk] period]
set uncertainty $::env(UNCERTAINTY)
set misses 0

# Time the outputs from the macro's CLK pin edge: the clock-to-output, the
# route and the capture register's setup fit the period less the uncertainty
puts [format "interface: outputs, %.3f ns from the macro's CLK pin edge less %.3f ns uncertainty, setup and derate" \
    $period $uncertainty]
if {$::clock_tree_built} {
    set clock_pin [get_property [get_pins $macro/CLK] arrival_max_rise]
    puts [format "interface: %s/CLK rises at %.3f ns, late%s" $macro $clock_pin $estimate]
} else {
    set clock_pin [expr {-$::env(PIXEL_INSERTION)}]
    puts [format "interface: no clock tree, so %s/CLK is taken %.3f ns ahead of the ideal edge, as the timer takes it%s" \
        $macro $::env(PIXEL_INSERTION) $estimate]
}
set worst_output ""
foreach pin [get_pins $macro/DATA*] {
    set path_end [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path_end eq ""} {
        puts "interface: [get_full_name $pin] reaches no register"
        incr misses
        continue
    }
    set points [get_property $path_end points]
    set pin_arrival [get_property [lindex $points 0] arrival]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set setup [sta::time_sta_ui [$path_end margin]]
    set route [expr {$arrival - $pin_arrival}]
    set slack [expr {$period - $uncertainty - $setup - ($arrival - $clock_pin)}]
    set line [format "interface: %-24s clock to output %.3f, route %.3f, setup %.3f ns to %s: budget slack %.3f ns, timer's slack %.3f ns%s" \
        [get_full_name $pin] [expr {$pin_arrival - $clock_pin}] $route $setup \
        [get_full_name [get_property $path_end endpoint]] $slack [get_property $path_end slack] $estimate]
    if {$slack < 0} {
        puts $line
        incr misses
    }
    if {$worst_output eq "" || $slack < $worst_output_slack} {
        set worst_output $line
        set worst_output_slack $slack
    }
}
puts "interface: worst output [string range $worst_output [string length interface:] end]"

# Time the inputs against the macro pin's setup, and against the planned
# lead before the mean register edge
set mean [mean_clock_arrival clk]
puts [format "interface: inputs, setup at the pin and %.3f ns before the mean register edge at %.3f ns%s" \
    $::env(INPUT_LEAD) $mean $estimate]
foreach pin [get_pins [list $macro/ROW_ADDR* $macro/ROW_READ $macro/ROW_RESET]] {
    set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path_end eq ""} {
        puts "interface: [get_full_name $pin] is not timed"
        incr misses
        continue
    }
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set pin_slack [get_property $path_end slack]
    set register_slack [expr {$mean + $period - $uncertainty - $::env(INPUT_LEAD) - $arrival}]
    puts [format "interface: %-24s arrives %.3f ns: slack %.3f ns at the pin, %.3f ns against the register edge%s" \
        [get_full_name $pin] $arrival $pin_slack $register_slack $estimate]
    if {$pin_slack < 0 || $register_slack < 0} { incr misses }
}

if {$misses} {
    puts "FAIL check_macro_interface: $misses pins miss their budget$estimate"
    exit 1
}
puts "PASS check_macro_interface: every data output and row input within its budget$estimate"
