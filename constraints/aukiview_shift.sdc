# Aukiview-VPU chip, scan shift mode

source /opt/signoff/sdc.tcl

# clk
# In scan mode the clock muxes take SPI_SCLK's and the divider's registers
# onto CLK as well, so clk is the only clock.
set period 40.0
create_clock -name clk -period $period [get_ports CLK]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode
# TEST_MODE selects CLK in every clock mux and bypasses the reset
# synchronizers. SCAN_EN stays free, as in the partition's shift mode, so the
# shift and capture cycles and the SCAN_EN tree are all timed at the shift
# clock.
set_case_analysis 1 [get_ports TEST_MODE]

# Board drivers and loads
set clock_ports [get_ports {CLK SPI_SCLK}]
set data_inputs [get_ports {RST_N TRIGGER SPI_CS_N SPI_MOSI SCAN_EN SCAN_IN[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 10.0 [all_outputs]

# On-chip variation, 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pixel array's views hold one set of typical figures at every corner,
# so its arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_cells u_pixel_array]
set_timing_derate -late -cell_delay 1.10 [get_cells u_pixel_array]

# The kit gives the analog pads one set of figures at every corner too.
set analog_pads [get_cells -filter "ref_name == sg13g2_IOPadAnalog" *]
set_timing_derate -early -cell_delay 0.90 $analog_pads
set_timing_derate -late -cell_delay 1.10 $analog_pads

# SRAM read data
# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 in a library
# that counts in pF, while their delay tables reach 0.064 pF, the limit
# meant. The pins are held to that here.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# Scan ports and the other pins, 40% of the shift period each way, counted
# from the CLK pin as the tester drives and samples them
set shift_inputs [get_ports {SCAN_IN[*] SPI_CS_N SPI_MOSI}]
set shift_outputs [get_ports {SCAN_OUT[*] SPI_MISO STROBE IRQ DOUT[*] DOUT_VALID}]
set_input_delay -clock clk -max [expr {0.40 * $period}] $shift_inputs
set_input_delay -clock clk -min 0.0 $shift_inputs

# SCAN_EN at 20% of the shift period
# The register that forms DOUT_CLK takes SCAN_EN at the falling CLK edge, so
# the tester changes it sooner than the other inputs, and at a fixed time:
# at the edge itself the enable would race the clock into every scan
# register, and hold buffers at its root took 9 ns (run 019).
set_input_delay -clock clk -max [expr {0.20 * $period}] [get_ports SCAN_EN]
set_input_delay -clock clk -min [expr {0.20 * $period}] [get_ports SCAN_EN]
set_output_delay -clock clk -max [expr {0.40 * $period}] $shift_outputs
set_output_delay -clock clk -min 0.0 $shift_outputs

# DOUT_CLK leaves a falling-edge register, so its budget counts from the
# falling CLK edge. Against the rising edge it would keep half a shift period
# less the budget (4 ns), which the output pad alone exceeds.
set_output_delay -clock clk -clock_fall -max [expr {0.40 * $period}] [get_ports DOUT_CLK]
set_output_delay -clock clk -clock_fall -min 0.0 [get_ports DOUT_CLK]

# Asynchronous inputs
# With the synchronizers bypassed RST_N clears every register directly. It
# is bounded to one shift period and has no hold check, since its edge is
# not related to CLK.
set asynchronous [get_ports {RST_N TRIGGER}]
set_max_delay -ignore_clock_latency -from $asynchronous $period
# Their edges bear no relation to CLK, so they take no hold check
set_false_path -hold -from $asynchronous
