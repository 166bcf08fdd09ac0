# Aukiview-VPU chip, functional mode

source /opt/signoff/sdc.tcl

# clk
set period 7.142
create_clock -name clk -period $period [get_ports CLK]

# clk_div2
# The divided clock is defined on the clock buffer behind the divider
# register, because a clock on the register's own output stops the tree
# builder.
set divider_buffer [get_cells -hierarchical -filter "ref_name == sg13g2_buf_4" *u_clock_reset*u_div2_buffer*]
create_generated_clock -name clk_div2 -source [get_ports CLK] -divide_by 2 \
    [get_pins -of_objects $divider_buffer -filter "direction == output"]

# dout_clk
# The forwarded clock leaves the falling-edge register on DOUT_CLK. It rises
# on the clk fall half a period before each clk_div2 rise (master edges 4, 6
# and 8), so the receiver samples DOUT in the middle of each beat.
create_generated_clock -name dout_clk -source [get_ports CLK] -edges {4 6 8} [get_ports DOUT_CLK]

# sclk
create_clock -name sclk -period 50.0 [get_ports SPI_SCLK]

# Uncertainty of every clock
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode
# TEST_MODE and SCAN_EN are tied low in the application: the clock muxes pass
# SPI_SCLK and the divided clock, the reset synchronizers are in use and every
# scan flop takes its functional input. The partition is hardened on the same
# two values, and SCAN_EN is timed in the shift mode.
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

# Board drivers and loads
set clock_ports [get_ports {CLK SPI_SCLK}]
set data_inputs [get_ports {RST_N TRIGGER SPI_CS_N SPI_MOSI SCAN_IN[*]}]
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

# Pixel array
# Its Liberty states every figure at the macro's pins, so its pins take no
# delays here. The clock tree stage has to reach its CLK pin 0.9 ns before
# the mean register arrival, to match the macro's internal insertion.

# Result port
# DOUT and DOUT_VALID must be valid from 6.4 ns before to 2.0 ns after the
# rising DOUT_CLK edge at the receiver, counted at the pins.
set result_port [get_ports {DOUT[*] DOUT_VALID}]
set_output_delay -clock dout_clk -max 6.4 $result_port
set_output_delay -clock dout_clk -min -2.0 $result_port

# SPI target, 40% of the SCLK period each way at the pins
set spi_period 50.0
set spi_inputs [get_ports {SPI_MOSI SPI_CS_N}]
set_input_delay -clock sclk -max [expr {0.40 * $spi_period}] $spi_inputs
set_input_delay -clock sclk -min 0.0 $spi_inputs
set_output_delay -clock sclk -max [expr {0.40 * $spi_period}] [get_ports SPI_MISO]
set_output_delay -clock sclk -min 0.0 [get_ports SPI_MISO]

# Scan pins
# With TEST_MODE and SCAN_EN low, SCAN_IN feeds no register and SCAN_OUT is
# held low; the inputs take the shift mode's budget all the same.
set_input_delay -clock clk -max [expr {0.40 * $period}] [get_ports SCAN_IN[*]]
set_input_delay -clock clk -min 0.0 [get_ports SCAN_IN[*]]

# Strobe and interrupt
# Both are levels that the board takes without a clock of the chip's, so
# they change at the pin from 2.9 ns to 10 ns after the CLK pin's edge, the
# clock tree's insertion and the period; the 16 mA pads take most of it
# into 10 pF.
set levels [get_ports {STROBE IRQ}]
set_output_delay -clock clk -max -2.9 $levels
set_output_delay -clock clk -min -2.9 $levels

# Asynchronous inputs
# RST_N clears the synchronizers and the SPI registers at once, and TRIGGER
# enters through a two-register synchronizer. Each is bounded to one clk
# period so that every register sees the same edge within a cycle, and has
# no hold check, since its edge is not related to any clock.
set asynchronous [get_ports {RST_N TRIGGER}]
set_max_delay -ignore_clock_latency -from $asynchronous $period
set_false_path -hold -from $asynchronous

# RST_N also holds SPI_MISO low through a gate, with no register between
# the pins. Its bound is the same clk period from pin to pin, so the MISO
# budget, which the timer takes off every path to the port, is added back.
set_max_delay -ignore_clock_latency -from [get_ports RST_N] -to [get_ports SPI_MISO] \
    [expr {$period + 0.40 * $spi_period}]

# Crossings between sclk and the clk domains
# The SPI target holds each word, its address and a request toggle in the
# sclk domain, and clk takes them two register stages after the toggle;
# read data go back as a word held in clk. The scan chains cross between
# sclk, clk and clk_div2 too, through lockup latches. The clocks are
# unrelated, so each direction is bounded to one clk period, which keeps
# every bit of a held word within the synchronizer's first cycle, and has no
# hold check.
set clk_domains [get_clocks {clk clk_div2}]
set_max_delay -ignore_clock_latency -from [get_clocks sclk] -to $clk_domains $period
set_max_delay -ignore_clock_latency -from $clk_domains -to [get_clocks sclk] $period
set_false_path -hold -from [get_clocks sclk] -to $clk_domains
set_false_path -hold -from $clk_domains -to [get_clocks sclk]
