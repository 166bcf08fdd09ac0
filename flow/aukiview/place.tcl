# Placement

source $::env(FLOW_DIR)/load.tcl

# Keep the SRAM read and readout registers at their pins
source $::env(FLOW_DIR)/regions.tcl

# Spread the cells, timed with ideal clocks
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair slew, load and fanout, the shift enable's tree included
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup, then legalize again
repair_timing -setup
detailed_placement
check_placement

source $::env(FLOW_DIR)/save.tcl
