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

# Pad views by corner
# The platform's pad Liberty lacks the analog pad, so the kit's own pad
# Liberty of each corner is added.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets beyond the specification's limits
# The tester alone switches the scan ports in the functional mode, and
# STROBE and IRQ must settle within one period at the pin.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[timing.port]]
name = ["SCAN_IN*"]
modes = ["func"]
input_ns = [0.0, 2.857]

[[timing.port]]
name = ["SCAN_OUT*"]
modes = ["func"]
output_ns = [0.0, 2.857]

[[timing.port]]
name = ["STROBE", "IRQ"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
lef = "build/pe_array/views/pe_array.lef"
gds = "build/pe_array/final/pe_array.gds"
lib = { slow = "build/pe_array/views/pe_array_slow.lib", typical = "build/pe_array/views/pe_array_typ.lib", fast = "build/pe_array/views/pe_array_fast.lib" }

# The kit's pads and bond pad
# A routed DEF is read with the LEFs of the [[macro]] entries alone. The
# entry for the corner cell brings the platform's whole pad LEF, which also
# holds the pads and the pad fillers. An entry named after a pad would make
# the pad a macro of the RTL, which then wants a behavioural model of its
# own, while the corner cell stands in the layout only.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
