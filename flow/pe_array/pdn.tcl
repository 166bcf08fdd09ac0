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

# Check that both nets reach every cell
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save.tcl
