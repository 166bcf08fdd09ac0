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

# Scan chains are swapped and stitched in layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement, so the RTL ties scan_out low"
