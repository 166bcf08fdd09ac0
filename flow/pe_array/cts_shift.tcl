# Shift mode hold repair

# The shift constraints free scan_en, so its tree to every flop and clock
# gate and the scan links between flops are timed at both corners.
source $::env(FLOW_DIR)/load_corners.tcl
estimate_parasitics -placement
report_corners "cts shift: tree built"

# Repair hold, then legalize
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "cts shift: repaired"

source $::env(FLOW_DIR)/save.tcl
