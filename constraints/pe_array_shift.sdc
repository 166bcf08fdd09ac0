# PE array, scan shift mode

source /opt/signoff/sdc.tcl

# clk
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation, 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold TEST_MODE high as in every scan pattern. SCAN_EN stays free, so both
# the shift and the capture cycles are timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# Budgets against the mean register arrival, at the shares of the functional
# mode. The scan enable is a chip pin that reaches every register and clock
# gate, so it gets half the period, as the reset does.
set outside [at_mean_arrival clk]
set instruction [get_ports instr_*]
set load [get_ports load_*]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $instruction
set_input_delay {*}$outside -min 0.0 $instruction
set_input_delay {*}$outside -max [expr {0.40 * $period}] $load
set_input_delay {*}$outside -min 0.0 $load

set sum [get_ports sum_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $sum
set_output_delay {*}$outside -min 0.0 $sum

set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
