# Partition views of one corner

# Read the routed layout with one corner's cells and parasitics alone, so
# that the view holds that corner's delays and no other
read_liberty $::env(VIEW_LIBERTY)
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s setup WNS %.3f ns, hold WNS %.3f ns" $::env(VIEW_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing view
write_timing_model -library_name pe_array_$::env(VIEW_CORNER) -cell_name pe_array $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# Write the abstract once, from the slow session
# The signal layers are blocked over the whole core, less a strip at the die
# edge for the pins, so that the top routes over none of the partition's
# wires.
if {$::env(VIEW_CORNER) eq "slow"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set edge [expr {round($::env(VIEW_PIN_STRIP) * $micron)}]
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] \
            [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]
    }
    write_abstract_lef $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}
