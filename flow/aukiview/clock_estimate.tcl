# Forwarded clock estimate

# With ideal clocks dout_clk and clk_div2 start at clk's edge. Behind the
# tree dout_clk also carries its falling-edge register and its pad, and
# clk_div2 the divider register, its buffer and the mode mux. Their delays at
# the placement, as source latencies, estimate the result port's timing
# before the tree is built; the tree itself adds to both alike.

# Take the late delay of the arcs between two pins
proc arc_delay {from to} {
    with_output_to_variable text { report_dcalc -from $from -to $to -max -digits 4 }
    set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
    if {![llength $delays]} { error "clock estimate: no delay from [get_full_name $from] to [get_full_name $to]" }
    tcl::mathfunc::max {*}[lmap {match value} $delays { set value }]
}
proc pin_of {cells name} { get_pins -of_objects $cells -filter "name == $name" }

# Add up the forwarded clock's register and pad
set forward_register [get_cells *dout_clk_q*]
set dout_latency [expr {[arc_delay [pin_of $forward_register CLK] [pin_of $forward_register Q]] \
    + [arc_delay [get_pins u_pad_dout_clk/c2p] [get_pins u_pad_dout_clk/pad]]}]

# Add up the divided clock's mux, buffer, the repair buffers and inverters
# ahead of it and the divider register
set divider_buffer [get_cells *u_clock_reset*u_div2_buffer*]
set divider_mux [get_cells *u_clock_reset*u_div2_mux*]
set div2_latency [expr {[arc_delay [pin_of $divider_buffer A] [pin_of $divider_buffer X]] \
    + [arc_delay [pin_of $divider_mux A0] [pin_of $divider_mux X]]}]
set input [pin_of $divider_buffer A]
while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} break
    set input [pin_of $cell A]
    set div2_latency [expr {$div2_latency + [arc_delay $input $driver]}]
}
set div2_latency [expr {$div2_latency + [arc_delay [pin_of $cell CLK] $driver]}]

# Hand them to the timer as source latencies
set_clock_latency -source $dout_latency [get_clocks dout_clk]
set_clock_latency -source $div2_latency [get_clocks clk_div2]
puts [format "clock estimate: dout_clk %.3f ns, clk_div2 %.3f ns behind clk" $dout_latency $div2_latency]
