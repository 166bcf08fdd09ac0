# Clock tree and repair after it

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
report_corners "cts: placed"

# Give up the placement regions
# They have held the registers at their pins; the tree's buffers join none
# of them, and in the accumulator strip they could stand only at its ends.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Lay the trunk and legalize its buffers
source $::env(FLOW_DIR)/clock_trunk.tcl
detailed_placement

# Find the nets that trees are built on: the trunk's ends, and the clock
# muxes, the inverter and the clock gates that the registers reach through
set tree_nets {}
set gated_nets {}
set clock_gates {}
set pending [list $tree_west $tree_south $tree_left $tree_east $sram_west $sram_south $sram_east]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $clock_gate_master} {
            lappend clock_gates $inst
            lappend gated_nets [[$inst findITerm GCLK] getNet]
            continue
        }
        if {[$master isBlock] || [$master isSequential] || [$master getName] eq $lockup_master} continue
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
        lappend pending $output
        puts "cts: tree behind [$inst getName] on [$output getName]"
    }
}
puts "cts: trees behind [llength $clock_gates] clock gates"

# Build the trees below the trunk, with the layout tool's own options where
# a hook gives them
# The macro's and the partition's clock pins take the insertion delays that
# their views give, so the builder reaches them that much ahead of the
# registers.
set clock_tree_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
    source $::env(CTS_HOOK)
}

# The gates' own trees come first. The builder then takes the time behind
# each gate into account and reaches its clock pin that much ahead of the
# ungated registers, where one pass over both left the gated registers up to
# 1.3 ns late.
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list $clock_buffers \
    -root_buf $clock_tap_master -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $clock_buffers \
    -root_buf $clock_tap_master -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
detailed_placement

# Check that every gated branch got a tree of its own
set untreed {}
foreach inst $clock_gates {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > $clock_cluster_size} { lappend untreed "[$inst getName] ($loads)" }
}
if {[llength $untreed]} {
    error "cts: [llength $untreed] clock gates drive more than $clock_cluster_size pins: [lrange $untreed 0 4]"
}

# Time the ports from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the trees of the taps
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

# Report the blocks' clock pins against the mean register arrival
set mean [mean_clock_arrival clk slow]
puts [format "cts: mean register arrival %.3f ns at the slow corner" $mean]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK CLK clk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [clock_pin_arrival $pin slow]
        puts [format "cts: %-26s arrives %.3f ns, %.3f ns ahead of the mean" $pin $arrival [expr {$mean - $arrival}]]
    }
}
report_clock_skew
report_clock_latency
report_corners "cts: tree built"

# Repair setup, then hold with a margin, at both corners
# Behind the tree only a few ends miss setup, so the repair neither removes
# buffers nor sizes cells down. Free to, it twice broke what met: once it
# took 955 buffers off the reset and the shift enable, once it sized 1,000
# cells down, and the slack fell to -3.4 and -4.3 ns.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement
report_corners "cts: repaired"

source $::env(FLOW_DIR)/save.tcl
