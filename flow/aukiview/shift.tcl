# Shift mode hold repair

# The shift constraints time the scan links, the SCAN_EN tree and the
# domains that TEST_MODE puts on CLK, which the functional constraints hold
# still, so their hold is repaired here at both corners.
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
report_corners "shift: tree built"

# Repair hold, then legalize
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_corners "shift: repaired"

source $::env(FLOW_DIR)/save.tcl
