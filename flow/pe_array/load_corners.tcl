# Session load at two corners

# Read the slow and fast cells, then the previous stage
define_corners slow fast
read_liberty -corner slow $::env(LIBERTY_SLOW)
read_liberty -corner fast $::env(LIBERTY_FAST)
read_db $::env(STAGE_INPUT)

# Read the constraints, with the port budgets on the tree where there is one
# The budgets count from the mean register arrival, which the constraints
# find only once the tree flag is set.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_FILE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# Print setup and hold slack at both corners
proc report_corners {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

# Count the markers that the router's checker finds on the routed layout
# A report that was not written stops the stage, so that no count is ever
# taken for zero.
proc count_markers {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} {
        error "no report of the router's checker in $report"
    }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}
