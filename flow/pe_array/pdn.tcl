# PE array power grid

source $::env(FLOW_DIR)/load.tcl

# Join the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Lay Metal1 rails and TopMetal1 straps north to south, with the supply pins
# on TopMetal1, where the top joins them from its TopMetal2 straps
# One pair of straps runs over each PE column, so each column draws its
# current from its own straps.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps east to west, one a PE row, VSS and VDD in turn, over the
# middle of the row where the signal wires use Metal5 least, between two
# Metal1 rails. They join the TopMetal1 straps that they cross and carry
# current between the columns; they also lift Metal5 to the kit's global
# density minimum, which fill in the room that the router leaves cannot
# reach. They form a grid of their own over the wires of the one above: in
# that one the grid builder took the Metal1 rails beside each Metal5 strap
# for cut off from the straps and stopped. The straps stay untrimmed, since
# the TopMetal1 straps that they join belong to the first grid.
if {$::env(M5_STRAP_WIDTH) > 0} {
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name rails_and_columns -existing
    define_pdn_grid -name rows -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid rows -layer Metal5 -nets {VSS VDD} -width $::env(M5_STRAP_WIDTH) \
        -pitch $::env(M5_STRAP_PITCH) -spacing [expr {$::env(M5_STRAP_PITCH) / 2.0 - $::env(M5_STRAP_WIDTH)}] \
        -offset $::env(M5_STRAP_OFFSET)
    add_pdn_connect -grid rows -layers {Metal5 TopMetal1}
    pdngen -skip_trim
}

# Check that both nets reach every cell
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save.tcl
