# Aukiview-VPU chip: sign-off configuration
include = "signoff/aukiview.limits.toml"
design = "designs/aukiview.json"

[files]
synth = "build/aukiview/synth/aukiview.v"
def = "build/aukiview/final/aukiview.def"
gds = "build/aukiview/final/aukiview.gds"

[[mode]]
name = "func"
sdc = ["constraints/aukiview_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aukiview_shift.sdc"]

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
