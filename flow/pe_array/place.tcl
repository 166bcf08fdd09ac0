# Final placement

source $::env(FLOW_DIR)/load.tcl

# Place again, timing driven, now that the chains are joined
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Free the scan enable from its case analysis while the design is buffered
# and repaired, because a net held constant keeps all its loads, and this
# one reaches every flop and clock gate
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Put a buffer on each port that switches
# Without them, 27 inputs and outputs met a register pin straight, and the
# top's wires would then load the partition's cells.
buffer_ports

# Repair slew, load and fanout
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

source $::env(FLOW_DIR)/save.tcl
