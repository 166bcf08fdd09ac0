# Session load

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/lookup.tcl

# Read the slow corner, and the fast one where a stage repairs hold
if {[info exists ::env(LIBERTY_FAST)]} {
    define_corners slow fast
    foreach liberty $::env(LIBERTY_SLOW) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(LIBERTY_FAST) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(LIBERTY_SLOW) {
        read_liberty $liberty
    }
}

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
    link_design aukiview
} else {
    read_db $::env(STAGE_INPUT)
}

# Read the constraints, with the port budgets on the tree where there is one
# The budgets count from the mean register arrival, which the constraints
# find only once the tree flag is set.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(SDC_FILE)}]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_FILE)

# The floorplan makes the tracks that the routing layers need
if {!$from_netlist} {
    set_routing_layers -signal $signal_layers
}
