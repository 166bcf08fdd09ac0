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
