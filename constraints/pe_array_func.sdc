# PE array, functional mode

source /opt/signoff/sdc.tcl

# clk
set period 7.142
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation, 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the test controls at their application values. The chip ties TEST_MODE
# and SCAN_EN low outside scan test, so shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# Budgets against the mean register arrival. The decode and loader registers
# in the top feed these inputs straight, and the partition registers them at
# its edge, so the top keeps 40% of the period for its clock-to-output and the
# route to the edge (2.857 ns) and the partition has the rest for a port
# buffer and the capture register's setup.
set outside [at_mean_arrival clk]
set instruction [get_ports instr_*]
set load [get_ports load_*]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $instruction
set_input_delay {*}$outside -min 0.0 $instruction
set_input_delay {*}$outside -max [expr {0.40 * $period}] $load
set_input_delay {*}$outside -min 0.0 $load

# The column counts leave from the second counter stage and the accumulator
# forms S0, S1 and S2 from them in one cycle, so the top keeps 70% of the
# period (5.0 ns) and the partition 30% for clock-to-output and the route to
# the south edge.
set sum [get_ports sum_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $sum
set_output_delay {*}$outside -min 0.0 $sum

# The synchronized chip reset comes from the far corner of the core and
# reaches every register, so it gets half the period on each side.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
