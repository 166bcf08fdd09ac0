# Timing view of one corner

# Read one corner's cells and parasitics alone, so that the view holds that
# corner's delays and no other
foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set top [[ord::get_db_block] getName]
puts [format "handoff: %s %s setup WNS %.3f ns, hold WNS %.3f ns" $top $::env(VIEW_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the view
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $::env(VIEW_LIB)
puts "handoff: wrote $::env(VIEW_LIB)"
