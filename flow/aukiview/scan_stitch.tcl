# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }

# Find the net on an instance pin, making one where there is none
proc net_on {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Make a cell at the point of the core nearest to an instance
proc cell_beside {master_name name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set box [$near getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getBBox] getDX])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getBBox] getDY])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Put a lockup latch between two flops
# Between flops on the same edge the latch opens on the launching clock's low
# phase, so the data wait for half a period. Between edges the half period
# is already there, and the latch opens on the capturing clock's low phase
# so that it closes exactly as the capture flop samples.
set lockups 0
proc lockup {data launch_pin capture_pin name {near ""}} {
    global lockup_master lockups
    if {$near eq ""} { set near [$launch_pin getInst] }
    set same_edge [expr {[lindex [clock_root $launch_pin] 1] == [lindex [clock_root $capture_pin] 1]}]
    set gate_net [expr {$same_edge ? [$launch_pin getNet] : [$capture_pin getNet]}]
    set latch [cell_beside $lockup_master $name $near]
    set tie [cell_beside sg13g2_tiehi ${name}_tie $near]
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $gate_net
    [$latch findITerm RESET_B] connect [net_on [$tie findITerm L_HI] ${name}_reset_n]
    incr lockups
    return [net_on [$latch findITerm Q] ${name}_q]
}

# Collect the chip's scan flops with their branch and centre
set partition [$block findInst $partition_instance]
set groups {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend groups [clock_root [$inst findITerm CLK]] [list $inst $x $y]
    incr flop_count
}
if {$flop_count < $scan_chains} { error "scan stitch: $flop_count scan flops" }

# Order the branches by size, each root's rising edge before its falling
# edge: a falling-edge flop next to SCAN_IN would have half a period for the
# pad and the port budget in the functional mode, and one behind another
# root's lockup latch would take that root's latency into half a period
set sizes {}
foreach key [dict keys $groups] {
    dict incr sizes [lindex $key 0] [llength [dict get $groups $key]]
}
set order {}
foreach key [dict keys $groups] {
    lappend order [list $key [dict get $sizes [lindex $key 0]] [lindex $key 0] [lindex $key 1]]
}
set order [lsort -integer -index 3 $order]
set order [lsort -index 2 $order]
set order [lmap entry [lsort -integer -decreasing -index 1 $order] { lindex $entry 0 }]
foreach key $order {
    set driver [driver_of [[ord::get_db_block] findNet [lindex $key 0]]]
    set root [expr {$driver eq "" ? [lindex $key 0] : [[$driver getInst] getName]}]
    puts "scan stitch: branch from $root, [expr {[lindex $key 1] ? {falling} : {rising}}] edge, [llength [dict get $groups $key]] flops"
}

# Order each branch in 100 um bands from north to south, snaking west to east
# and back, and deal its northern half to chain 0 and the rest to chain 1
set band_height 100.0
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set chains [lrepeat $scan_chains {}]
foreach key $order {
    set ranked {}
    foreach flop [dict get $groups $key] {
        lassign $flop inst x y
        set band [expr {int(($core_top - $y) / $band_height)}]
        lappend ranked [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set ranked [lsort -integer -index 1 [lsort -real -index 2 $ranked]]
    set share [expr {int(ceil([llength $ranked] / double($scan_chains)))}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set part [lrange $ranked [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
        lset chains $chain [concat [lindex $chains $chain] [list [lmap entry $part { lindex $entry 0 }]]]
    }
}

# Stitch each chain: SCAN_IN, the partition's chain, a lockup latch, the
# chip's segment, SCAN_OUT
# The partition's scan inputs stay on the SCAN_IN pads, as the RTL has them,
# so that both levels keep the ports that their RTL declares.
set test_mode [[[pad_for_port TEST_MODE] findITerm p2c] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in_net [[[pad_for_port "SCAN_IN\[$chain\]"] findITerm p2c] getNet]
    set partition_in [$partition findITerm "scan_in\[$chain\]"]
    if {[$partition_in getNet] ne $scan_in_net} {
        error "scan stitch: the partition's scan_in\[$chain\] is not on SCAN_IN\[$chain\]"
    }
    set partition_out [$partition findITerm "scan_out\[$chain\]"]
    set previous [net_on $partition_out "partition_scan_out_$chain"]
    set last_clock [$partition findITerm clk]
    set last ""
    set length 0
    foreach branch [lindex $chains $chain] {
        if {![llength $branch]} continue
        set first [lindex $branch 0]
        set previous [lockup $previous $last_clock [$first findITerm CLK] "scan_lockup_${chain}_$lockups" $first]
        foreach inst $branch {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $previous
            set previous [net_on [$inst findITerm Q] "[$inst getName]_scan_q"]
            set last $inst
            incr length
        }
        set last_clock [$last findITerm CLK]
    }

    # Drive SCAN_OUT from the chip's segment, held low outside scan mode
    set scan_out_pad [pad_for_port "SCAN_OUT\[$chain\]"]
    set pad_input [$scan_out_pad findITerm c2p]
    set old [$pad_input getNet]
    if {$old ne "NULL"} {
        set tie [driver_of $old]
        if {$tie ne "" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
        }
        $pad_input disconnect
    }
    set gate [cell_beside sg13g2_and2_1 "scan_out_gate_$chain" $scan_out_pad]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    $pad_input connect [net_on [$gate findITerm X] "scan_out_$chain"]
    puts "scan stitch: chain $chain holds the partition's chain, then $length chip flops"
}
puts "scan stitch: $lockups lockup latches"
