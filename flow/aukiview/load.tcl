# Session load

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/lookup.tcl

# Read the stage before, or the abstracts and the netlist for the floorplan
set from_netlist [expr {[file extension $::env(STAGE_INPUT)] ne ".odb"}]
if {$from_netlist} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $io_lef
    read_lef $bondpad_lef
    foreach sram $sram_masters {
        read_lef $sram_lef_dir/$sram.lef
    }
    read_lef $::env(PIXEL_LEF)
    read_lef $::env(PARTITION_LEF)
    read_verilog $::env(STAGE_INPUT)
} else {
    read_db $::env(STAGE_INPUT)
}

# Read the slow corner, then the constraints
foreach liberty $::env(LIBERTY_SLOW) {
    read_liberty $liberty
}
if {$from_netlist} {
    link_design aukiview
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

# The floorplan makes the tracks that the routing layers need
if {!$from_netlist} {
    set_routing_layers -signal $signal_layers
}
