# PE array partition: sign-off configuration
include = "signoff/pe_array.limits.toml"
design = "designs/pe_array.json"

[files]
synth = "build/pe_array/synth/pe_array.v"
def = "build/pe_array/final/pe_array.def"
gds = "build/pe_array/final/pe_array.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_array_shift.sdc"]

# Port budgets, as shares of the period outside the partition: the decode and
# loader registers of the top feed instr_* and load_*, the accumulator's
# sums take sum_*, and the reset and scan enable reach every register.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sum_*"
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

# The kit's density rules, on the partition's own fill
[decks]
density = true

# Scan chains are swapped and stitched in layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement, so the RTL ties scan_out low"

# test_mode stays in the partition's interface beside scan_en, which opens
# the clock gates and steers the scan flops
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic of its own: scan_en alone opens its clock gates and selects the scan inputs, and test_mode is kept in the port list to match the top's interface"

# The gated registers' bench, on the partition alone, checked cycle by cycle
# against a model of the ungated array
[[extra_bench]]
top = "pe_array_gating_tb"
files = ["tests/pe_array_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# SRAMs of the chip bench, which tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The chip bench instantiates the pads, whose cells the kit's pad Liberty of
# each corner gives
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
