# First global placement

source $::env(FLOW_DIR)/load.tcl

# Spread the cells for the scan stitch
# This placement only orders the scan chains, so it is not timing driven.
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source $::env(FLOW_DIR)/save.tcl
