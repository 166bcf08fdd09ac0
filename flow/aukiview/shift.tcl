# Shift mode repair

# The shift constraints time the scan links, the SCAN_EN tree and the
# domains that TEST_MODE puts on CLK, which the functional constraints hold
# still, so they are repaired here at both corners. SCAN_EN reaches the
# falling-edge register half a shift period after the edge it leaves with.
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
report_corners "shift: tree built"

# Repair slew and setup, then hold, and legalize
# Setup repair may neither remove buffers nor size cells down: at the shift
# period nearly every path meets, and free to, it sized 1,275 cells down and
# left the functional mode 7.9 ns short.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_corners "shift: repaired"

source $::env(FLOW_DIR)/save.tcl
