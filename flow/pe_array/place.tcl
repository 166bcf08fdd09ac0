# Final placement

source $::env(FLOW_DIR)/load.tcl

# Cap the density of the strip over the middle columns
# Each of the 224 clock gates clocks one register in every PE of its row, so
# the placer puts them all at the middle of the row. That strip filled to
# 81-94% against about 67% elsewhere, and the gated trees' nets ran over the
# routing capacity there (run 005).
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_pitch [expr {double([$core dx]) / 16}]
set centre [expr {[$core xMin] + 8 * $column_pitch}]
set strip [expr {$::env(CENTRE_STRIP_COLUMNS) * $column_pitch / 2}]
set blockage [odb::dbBlockage_create $block [expr {round($centre - $strip)}] [$core yMin] \
    [expr {round($centre + $strip)}] [$core yMax]]
$blockage setMaxDensity $::env(CENTRE_STRIP_DENSITY)

# Place again, timing driven, now that the chains are joined
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Free the scan enable from its case analysis while the design is buffered
# and repaired, because a net held constant keeps all its loads, and this
# one reaches every flop and clock gate
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Put a buffer on each port that switches
# Without them, 27 inputs and outputs met a register pin straight (run 004),
# and the top's wires would then load the partition's cells.
buffer_ports

# Repair slew, load and fanout
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, without the cap, which the legalizer would take as a full blockage
odb::dbBlockage_destroy $blockage
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

source $::env(FLOW_DIR)/save.tcl
