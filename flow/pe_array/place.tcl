# Final placement

source $::env(FLOW_DIR)/load.tcl

# Place again, timing driven, now that the chains are joined
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Repair slew, load and fanout
# The scan enable is released from its case analysis while the design is
# repaired, because a net held constant keeps all its loads, and this one
# reaches every flop and clock gate.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

source $::env(FLOW_DIR)/save.tcl
