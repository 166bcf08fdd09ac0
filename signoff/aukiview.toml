# Aukiview-VPU chip: sign-off configuration
include = "signoff/aukiview.limits.toml"
design = "designs/aukiview.json"

# The routed layout and its GDS, which a trial may replace with -D
[vars]
final_def = "build/aukiview/final/aukiview.def"
final_gds = "build/aukiview/final/aukiview.gds"

[files]
synth = "build/aukiview/synth/aukiview.v"
def = "$final_def"
gds = "$final_gds"

[[mode]]
name = "func"
sdc = ["constraints/aukiview_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aukiview_shift.sdc"]

# Power on the workload at the typical corner, with the pixel array's
# readout draw: release 1.1 drew 65.59 mW (run 028), and release 1.2's clock
# gating is to take it to 56 mW at most
[[goal]]
figure = "power_mw"
max = 56.0

# Pad views by corner
# The platform's pad Liberty lacks the analog pad, so the kit's own pad
# Liberty of each corner is added, from a copy that the flow writes (make
# aukiview-views): there the analog pad's pad pin has no arc to itself and
# no function of itself, which the gate-level simulation built as a wire
# driving itself. Its open padres pin is an input there: as an inout pin it
# drove its own 15 pF at the power analysis's default activity, 8.17 mW a
# pad at the typical corner (run 026).
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["build/aukiview/views/sg13g2_io_slow.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["build/aukiview/views/sg13g2_io_typ.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["build/aukiview/views/sg13g2_io_fast.lib"]

# Port budgets beyond the specification's limits
# In the functional mode SCAN_IN keeps the shift mode's 40% of the clk
# period, though it feeds no register there. STROBE and IRQ are levels that
# the board takes without a clock of the chip's: they change at the pin from
# 2.9 ns to 10 ns after the CLK pin's edge, the tree's insertion and the
# period.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["SCAN_IN*"]
modes = ["func"]
input_ns = [0.0, 2.856]

[[timing.port]]
name = ["STROBE", "IRQ"]
modes = ["func"]
output_ns = [-2.9, -2.9]

# The tester changes SCAN_EN at 20% of the shift period after a CLK edge,
# neither sooner, when the enable would race the clock into every scan
# register, nor later, since the register that forms DOUT_CLK takes it at
# the falling edge; the other ports have 40% of the period each way.
[[timing.port]]
name = ["SCAN_EN"]
modes = ["shift"]
input_pct = [20.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Registers clocked apart
# The clk_div2 divider hangs on a tap of its own ahead of the trunk's ends,
# so that the DOUT registers behind it arrive with the rest; in shift it is
# a scan register like any other.
[[timing.offset]]
name = ["u_clock_reset.div2*"]
reason = "the divider is clocked about 1.5 ns early on purpose, so that the registers on the divided clock arrive with the others"

[[timing.offset]]
name = ["u_clock_reset.dout_clk_q*"]
reason = "the falling-edge register that forms DOUT_CLK is clocked through an inverter and a tree of its own; DOUT is timed against DOUT_CLK at the pins, not against the register's clock"

# Limits that no cell meets
# The output pads' Liberty limits, 2.1 pF and 1.2 ns at the slow corner,
# lie below the board's 10 pF, which their delay tables cover. The SRAM
# views give A_DOUT a capacitance limit of 6.4e-14 in a library that counts
# in pF, while their delay tables reach 0.064 pF, the limit meant; the
# constraints hold the pins to that.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "a board load of 10 pF on an output pad, within the pad's delay tables but over its Liberty limits"

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the SRAM views' read data limit of 6.4e-14 pF is 64 fF written in farads; the constraints set 0.064 pF"

[[macro]]
name = "pixel_array"
lef = "macro/pixel_array/pixel_array.lef"
lib = { slow = "macro/pixel_array/pixel_array_slow.lib", typical = "macro/pixel_array/pixel_array_typ.lib", fast = "macro/pixel_array/pixel_array_fast.lib" }
model = ["tb/pixel_array_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "pe_array"
# A hardened block with its own sign-off run: LVS takes it as checked by
# that run, the levels check reads the run, and power adds its figure
lef = "build/pe_array/views/pe_array.lef"
gds = "build/pe_array/final/pe_array.gds"
lib = { slow = "build/pe_array/views/pe_array_slow.lib", typical = "build/pe_array/views/pe_array_typ.lib", fast = "build/pe_array/views/pe_array_fast.lib" }

# The kit's pads and bond pad
# A routed DEF is read with the LEFs of the [[macro]] entries alone. The
# entry for the corner cell brings the platform's whole pad LEF, which also
# holds the pads and the pad fillers; the flow joins the bond pad's views to
# the pads' (make aukiview-place).
# An entry named after a pad or the bond pad would make it a macro that
# wants a behavioural model and Liberty of its own, while the corner cell
# stands in the layout only.
[[macro]]
name = "sg13g2_Corner"
lef = "build/aukiview/views/sg13g2_pads.lef"
gds = "build/aukiview/views/sg13g2_pads.gds"

# Scan
# The scan flops are swapped in after the floorplan and stitched by location
# after placement: the RTL ties SCAN_OUT low and runs SCAN_IN straight into
# the partition's chains, which the layout puts behind the chip's own.
[[inserted]]
hold = { SCAN_EN = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "scan is added after synthesis: flops swapped after the floorplan, chains stitched by location after placement"

[[allow]]
what = "undriven"
names = ["u_pad_*.padres"]
reason = "the analog pads' padres terminals stay open: the sensor supplies reach the pixel array from the pad pins, and the pads' Liberty copy declares padres an input so that power analysis gives the open pin no activity"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses a clock domain, a clock edge or the partition's boundary"

# Crossings
# TRIGGER and the SPI target's request toggle enter clk through two-register
# synchronizers; the SPI words are held in sclk until the synchronized
# toggle loads them into clk.
[[crossing]]
scheme = "synchroniser"
from = ["TRIGGER"]
to = ["u_frame_ctrl.u_trigger_sync.stage1"]
reason = "TRIGGER is asynchronous to every clock of the chip"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.request_toggle"]
modes = ["func"]
reason = "the request toggle of each SPI word, taken into clk by two registers"

[[crossing]]
scheme = "qualified"
from = ["u_spi_target.hold_space", "u_spi_target.hold_read", "u_spi_target.hold_data", "u_spi_target.hold_address"]
modes = ["func"]
reason = "held in sclk from the toggle's change until the next word, and loaded into clk by the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_spi_target.read_hold"]
to = ["u_spi_target.miso_shift"]
modes = ["func"]
reason = "the read word is held in clk within four clk cycles of its request, and the host sends eight dummy SCLK cycles, at least 400 ns, before MISO shifts it out"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
to = ["u_clock_reset.u_reset_sync.*"]
modes = ["func"]
reason = "RST_N leaves reset in clk through a two-register synchronizer, which it clears at once"

[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_spi_target.*"]
modes = ["func"]
reason = "RST_N and SPI_CS_N clear the SPI target; both change only while SCLK is idle, as the SPI protocol and the reset rule ask"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.dout_clk_q"]
to = ["scan_lockup_*"]
reason = "a scan link from the falling-edge register through a lockup latch, live only while shifting"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift"]
reason = "in test mode RST_N bypasses the synchronizers and clears every register directly; the tester changes it only between patterns, with CLK stopped"

# Sensor supplies, fed at their analog pads' straps
[power]
sources.AVDD = [["Metal3", 1098.49, 2945.3], ["Metal3", 1258.49, 2945.3], ["Metal3", 1498.49, 2945.3]]
sources.AVSS = [["Metal3", 1178.49, 2945.3], ["Metal3", 1418.49, 2945.3], ["Metal3", 1578.49, 2945.3]]
sources.VRST = [["Metal3", 1338.49, 2945.3]]
