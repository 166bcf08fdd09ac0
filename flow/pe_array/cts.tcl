# Clock tree and repair after it

source $::env(FLOW_DIR)/load_corners.tcl
estimate_parasitics -placement
report_corners "tree: placed"

# Hold the clock gates where the placement left them
# The tree builder moves each gate to the middle of its 16 registers, which
# span the whole row, so 213 of the 224 gathered in the middle 96 um and
# filled that strip to 86-96%. At 11 rows a PE, its horizontal layers then
# ran over capacity by 32 tracks in global routing.
set block [ord::get_db_block]
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        $inst setPlacementStatus FIRM
        lappend clock_gates $inst
    }
}
puts "tree: [llength $clock_gates] clock gates held in place"

# Build the tree from the port through the 224 clock gates to the registers
# The fanout limit of 8 holds on clock nets as on data nets, so no leaf
# drives more than 8 sinks. The skew bound keeps the builder from spending
# skew on paths, since every memory bit sits behind a gate and the gated
# branches have to land with the free registers. The slew aim sets how many
# registers of a row a leaf takes (flow/pe_array.mk).
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -no_inverters \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}

# Check that every gated branch got a tree of its own
# A gate's 16 registers lie across the whole row, so a gate that drove them
# straight would break the fanout limit and the clock slew of the row.
set untreed {}
foreach inst $clock_gates {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > $::env(CTS_CLUSTER_SIZE)} {
        lappend untreed "[$inst getName] ($loads)"
    }
}
puts "tree: [llength $untreed] clock gates drive more than $::env(CTS_CLUSTER_SIZE) pins [lrange $untreed 0 2]"
if {[llength $untreed]} {
    error "tree: [llength $untreed] gated branches have no tree"
}

# Time the ports from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_corners "tree: tree built"

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "tree: repaired"

source $::env(FLOW_DIR)/save.tcl
