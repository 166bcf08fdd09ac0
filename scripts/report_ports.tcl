# Port and macro pin paths, flat, one mode at one corner

source [file join [file dirname [info script]] read_flat.tcl]
set mode $::env(MODE)
set corner [lindex $corners 0]

# Give the worst and total negative slack of both levels
foreach check {setup hold} delay {max min} {
    set worst [sta::worst_slack -$delay]
    if {$worst > 1e29} {
        puts "FAIL $::env(CHECK_NAME): no $check path timed in $mode at $corner"
        exit 1
    }
    set total [sta::total_negative_slack -$delay]
    puts [format "ports: summary %s %s %s %.4f %.4f" $mode $corner $check $worst $total]
}

# Name the pin groups of the budgets
set macro u_pixel_array
set groups [dict create \
    result_port [list -to [get_ports {DOUT[*] DOUT_VALID}]] \
    spi_mosi [list -from [get_ports SPI_MOSI]] \
    spi_miso [list -to [get_ports SPI_MISO]] \
    macro_inputs [list -to [get_pins $macro/ROW_*]] \
    macro_outputs [list -through [get_pins $macro/DATA*]]]
# SPI_CS_N clears the SPI target through a mux that TEST_MODE bypasses, so
# it reaches no timed end in the shift mode.
if {$mode eq "func"} {
    dict set groups spi_cs_n [list -from [get_ports SPI_CS_N]]
}
if {$mode eq "shift"} {
    dict set groups dout_clk [list -to [get_ports DOUT_CLK]]
    dict set groups scan_in [list -from [get_ports SCAN_IN*]]
    dict set groups scan_en [list -from [get_ports SCAN_EN]]
    dict set groups scan_out [list -to [get_ports SCAN_OUT*]]
}

# Report the worst setup and hold path of each group
# A group without a path stops the session, since its budget would go
# unreported.
dict for {group selection} $groups {
    foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $delay {*}$selection -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 4 -group_path_count 1
        set text [sta::redirect_string_end]
        if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
            puts "FAIL $::env(CHECK_NAME): no $delay path for $group in $mode at $corner"
            exit 1
        }
        puts "ports: path $group $delay"
        puts $text
        puts "ports: end"
    }
}
puts "ports: $mode $corner done"
