# Clock trunk

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

# Make a buffer at a point and put it on a net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    puts [format "clock trunk: %-18s %-14s at %7.1f %7.1f" $name $master $x $y]
    return $output
}

# Find the clock net and its sinks
set clock_net [[[pad_for_port CLK] findITerm p2c] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
}
puts "clock trunk: [llength $sinks] sinks on [$clock_net getName]"

# Find the places of the ends
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set pixel_box [[$block findInst $pixel_instance] getBBox]
set pixel_x1 [ord::dbu_to_microns [$pixel_box xMax]]
set pixel_y0 [ord::dbu_to_microns [$pixel_box yMin]]
set partition [$block findInst $partition_instance]
set partition_top [ord::dbu_to_microns [[$partition getBBox] yMax]]
set partition_clock [[$partition findITerm clk] getBBox]
set pad_box [[pad_for_port CLK] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set root_y [expr {$core_y1 - 2 * $row_height}]
set partition_x0 [ord::dbu_to_microns [[$partition getBBox] xMin]]
set west_x [expr {$partition_x0 + 100.0}]
set west_y [expr {($partition_top + $pixel_y0) / 2}]
set east_x [expr {$pixel_x1 + $pixel_halo + ([ord::dbu_to_microns [$core xMax]] - $pixel_x1 - $pixel_halo) / 2}]
set east_y $root_y
set partition_y0 [ord::dbu_to_microns [[$partition getBBox] yMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set south_x [ord::dbu_to_microns [expr {([$partition_clock xMin] + [$partition_clock xMax]) / 2}]]
set south_y [expr {($core_y0 + $partition_y0) / 2}]
set pixel_x0 [ord::dbu_to_microns [$pixel_box xMin]]
set left_x [expr {($core_x0 + $pixel_x0 - $pixel_halo) / 2}]
set left_y [expr {($pixel_y0 + $core_y1) / 2}]
set partition_x1 [ord::dbu_to_microns [[$partition getBBox] xMax]]
set sram_depth [ord::dbu_to_microns [[[block_instance u_trb0] getMaster] getHeight]]
set sram_west_x [expr {$core_x0 + $sram_depth + $sram_halo}]
set sram_south_x [expr {$partition_x1 - $sram_halo}]

# Place the root beside the pad and the ends
# The tree root stands at the west end of the readout channel, where the
# trunk comes down the left column: the middle of the channel is full with
# the loader and the load bus, and a trunk of double width along it
# overflowed global routing there. The root cannot reach the strip under
# the partition but around it, so a tap of its own stands in that strip
# under the partition's clk pin, on the trunk too. The left column takes a
# tap at its middle, as the right column does at its top. The SRAMs' trees
# start beside them: those of the left side where the trunk leaves the left
# column, those right of the partition at the east end of its strip, and the
# model SRAMs' at the right column's tap.
set trunk [clock_buffer clock_root $clock_root_master $root_x $root_y $clock_net]
set tree_west [clock_buffer clock_west $clock_tap_master $west_x $west_y $trunk]
set sram_west [clock_buffer clock_west_sram $clock_tap_master $sram_west_x $west_y $trunk]
set tree_south [clock_buffer clock_south $clock_tap_master $south_x $south_y $trunk]
set sram_south [clock_buffer clock_south_sram $clock_tap_master $sram_south_x $south_y $trunk]
set tree_left [clock_buffer clock_left $clock_tap_master $left_x $left_y $trunk]
set tree_east [clock_buffer clock_east $clock_tap_master $east_x $east_y $trunk]
set sram_east [clock_buffer clock_east_sram $clock_tap_master [expr {$east_x + 10.0}] $east_y $trunk]

# Deal the sinks to the ends
# The right column above the readout channel takes the east tap, the left
# column the left one, the rows under the partition the south one and the
# rest the west one; the SRAMs go on the early nets of their side.
set counts {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set east [expr {[ord::dbu_to_microns [$box xMin]] >= $pixel_x1 + $pixel_halo && [ord::dbu_to_microns [$box yMin]] >= $pixel_y0}]
    set south [expr {[ord::dbu_to_microns [$box yMax]] <= $partition_y0}]
    set left [expr {[ord::dbu_to_microns [$box xMax]] <= $pixel_x0 - $pixel_halo && [ord::dbu_to_microns [$box yMin]] >= $pixel_y0}]
    set sram [expr {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0}]
    if {$sram} {
        set right [expr {[ord::dbu_to_microns [$box xMin]] >= $partition_x1}]
        set net [expr {$east ? $sram_east : ($right ? $sram_south : $sram_west)}]
    } else {
        set net [expr {$east ? $tree_east : ($left ? $tree_left : ($south ? $tree_south : $tree_west))}]
    }
    # The wrappers' cells keep their dont_touch across the move.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict incr counts [$net getName]
}
dict for {name count} $counts {
    puts "clock trunk: $count sinks on $name"
}

# Clock the divider from a tap of its own on the trunk
# Its divided clock passes the register, a buffer, the test mux and a tree
# of its own across the DOUT pads, about 1.6 ns, before it reaches the DOUT
# registers. On the nearest SRAM tap they came 0.95 ns after the mean
# register arrival (run 016), and straight on the trunk, which then ran down
# to the divider in the corner, they slowed the whole trunk by 0.9 ns (run
# 017). The tap stands by the divider over the DOUT_CLK pad, where the trunk
# reaches the strip, and drives the divider alone.
set divider_inst [$block findInst $divider_buffer_cell]
while {![[$divider_inst getMaster] isSequential]} {
    set driver [[[$divider_inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "clock trunk: no register drives $divider_buffer_cell" }
    set divider_inst [$driver getInst]
}
set divider_x [lindex [lmap value [list [[[$block findInst $divider_buffer_cell] getBBox] xMin]] { ord::dbu_to_microns $value }] 0]
set divider_net [clock_buffer clock_divider $clock_tap_master $divider_x [expr {$core_y0 + $result_port_band + 10.0}] $trunk]
set divider_clock [$divider_inst findITerm CLK]
$divider_clock disconnect
$divider_clock connect $divider_net
puts "clock trunk: divider [$divider_inst getName] on [$divider_net getName]"

# Take the test clock of the SPI and DOUT muxes from the nearest SRAM tap
# In test mode the muxes put CLK on the SPI target and the DOUT registers,
# which the shift port budgets then time. Behind a register tree's leaf they
# arrived 1.4 ns after the mean (run 016); the SRAM taps lead it by 0.9 ns,
# about what the mux and the tree behind it take.
foreach mux $test_clock_muxes {
    set inst [$block findInst $mux]
    set input [$inst findITerm A1]
    set box [$inst getBBox]
    set nearest ""
    foreach net [list $sram_west $sram_south $sram_east] {
        set tap [[$net getFirstOutput] getInst]
        set distance [expr {abs([[$tap getBBox] xMin] - [$box xMin]) + abs([[$tap getBBox] yMin] - [$box yMin])}]
        if {$nearest eq "" || $distance < $shortest} {
            set nearest $net
            set shortest $distance
        }
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $nearest
    $inst setDoNotTouch $kept
    puts "clock trunk: test clock of $mux from [$nearest getName]"
}

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width $clock_trunk_ndr -spacing $clock_trunk_ndr
assign_ndr -ndr clock_trunk -net [$trunk getName]
assign_ndr -ndr clock_trunk -net [$divider_net getName]
