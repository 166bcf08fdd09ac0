# Placement

source $::env(FLOW_DIR)/load.tcl

# Keep the registers of the SRAMs, the readout strip, the load bus and the
# result port at their pins
source $::env(FLOW_DIR)/regions.tcl

# Take out the buffers of synthesis, which were chosen before the cells had
# places; the wrappers' own cells stay
set_dont_touch [get_cells *u_cell]
remove_buffers

# Spread the cells, timed with ideal clocks
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair slew, load and fanout, the shift enable's tree included
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup, then legalize again
# The result port is timed with its clocks' own cells estimated, since with
# ideal clocks it would miss by the forwarded clock's pad delay and hold the
# repair on an end that it can't reach.
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_estimate.tcl
repair_timing -setup
detailed_placement
check_placement

source $::env(FLOW_DIR)/save.tcl
