# Functional ECO on the frozen chip

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc iterm_xy {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [$inst getLocation] }
    return [list $x $y]
}

# Time the frozen layout on its own parasitics, to keep new loads off its
# critical nets
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FROZEN_SPEF_DIR)/$corner.spef
}

proc driver_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return Inf }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return Inf }
    set slack [get_property $pin slack_max]
    return [expr {[string is double -strict $slack] ? $slack : Inf}]
}

# Note the frozen cells and their placement, which the ECO keeps
set frozen_status [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    }
}
puts "eco: [dict size $frozen_status] frozen cells besides the fillers"

# Start incremental global routing from the frozen routes
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Make the registers and gates of the patch
# A register's name keeps its bit index escaped, as the frozen registers'
# names do; with bare brackets the parasitics and power tools took the
# index for a bus and lost the register's nets.
set created {}
foreach item $eco_registers {
    lassign $item name master connections
    set cell [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    if {$cell eq "NULL"} { error "eco: cannot make $name of $master" }
    lappend created $cell
}
foreach item $eco_copies {
    lassign $item name master connections
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot make $name of $master" }
    lappend created $cell
}
puts "eco: [llength $eco_registers] registers and [llength $eco_copies] gates made"

# Give each new cell's output a net of its own
proc output_net {cell pin} {
    set iterm [eco_iterm [eco_inst $cell] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[regsub -all {[^A-Za-z0-9_]} $cell _]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Collect the pins that each new cell reaches, for its place
set touched [dict create]
set pending {}
foreach item [concat $eco_registers $eco_copies] {
    lassign $item name master connections
    foreach connection $connections {
        lassign $connection pin ref
        lappend pending [list $name $pin $ref]
    }
}

# Place each new cell at the middle of the placed pins that it reaches
# Gates of the patch reach one another too, so the middles are taken again
# until they settle.
proc ref_points {ref} {
    lassign $ref kind inst pin loads
    set points {}
    if {$kind eq "reuse"} {
        if {[llength $loads] > 16} { return {} }
        set driver [eco_iterm [eco_inst $inst] $pin]
        set point [iterm_xy $driver]
        if {$point ne ""} { lappend points $point }
        foreach load [lrange $loads 0 20] {
            set point [iterm_xy [eco_iterm [eco_inst [lindex $load 0]] [lindex $load 1]]]
            if {$point ne ""} { lappend points $point }
        }
    } elseif {$kind eq "cell"} {
        set cell [eco_inst $inst]
        if {[$cell getPlacementStatus] ne "NONE"} { lappend points [$cell getLocation] }
    }
    return $points
}
set endpoints [dict create]
foreach item $eco_rewires {
    lassign $item inst pin ref
    lassign $ref kind cell
    if {$kind eq "cell"} {
        set point [iterm_xy [eco_iterm [eco_inst $inst] $pin]]
        if {$point ne ""} { dict lappend endpoints $cell $point }
    }
}
foreach item $pending {
    lassign $item name pin ref
    lassign $ref kind cell
    if {$kind eq "cell"} { dict lappend endpoints $cell "loads $name" }
}
for {set round 0} {$round < 6} {incr round} {
    foreach item [concat $eco_registers $eco_copies] {
        lassign $item name master connections
        set points {}
        foreach connection $connections { set points [concat $points [ref_points [lindex $connection 1]]] }
        if {[dict exists $endpoints $name]} {
            foreach point [dict get $endpoints $name] {
                if {[lindex $point 0] eq "loads"} {
                    set other [eco_inst [lindex $point 1]]
                    if {[$other getPlacementStatus] ne "NONE"} { lappend points [$other getLocation] }
                } else {
                    lappend points $point
                }
            }
        }
        if {![llength $points]} continue
        set sx 0; set sy 0
        foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
        set cell [eco_inst $name]
        $cell setLocation [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
        $cell setPlacementStatus PLACED
    }
}
set unplaced [llength [lmap cell $created { expr {[$cell getPlacementStatus] eq "NONE" ? $cell : [continue]} }]]
if {$unplaced} { error "eco: $unplaced new cells reach no placed pin" }

# Take out the fillers under and beside each new cell, so that it finds room
# there; every other filler stays where it is
proc clear_fillers {cells reach {span 1}} {
    set margin [ord::microns_to_dbu $reach]
    set row [ord::microns_to_dbu 3.78]
    set windows [dict create]
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set x0 [expr {$x - $margin}]
        set x1 [expr {$x + [[$cell getMaster] getWidth] + $margin}]
        set first [expr {int(floor(double($y) / $row)) - $span}]
        for {set index $first} {$index <= $first + 2 * $span} {incr index} {
            dict lappend windows $index [list $x0 $x1]
        }
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        set index [expr {int(floor(double([$box yMin]) / $row))}]
        if {![dict exists $windows $index]} continue
        foreach window [dict get $windows $index] {
            lassign $window x0 x1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
    return $removed
}

# Find the net of a reference for a pin at a place
# A reused net with many loads, such as a clock or a reset, is joined at
# the nearest of its frozen loads, so that the new pin hangs on the same
# leaf of its tree as its neighbours. Of the nets that carry the signal,
# those whose driver has less than the setup reserve are taken only where
# no other does: a new load there slowed a frozen path past its margin.
# So are nets whose driver has no fanout to spare, such as a clock leaf that
# already drives eight registers, the kit's fanout limit, unless every leaf
# with room lies farther than the reach, where the clock's slew would suffer
# more. A pin that the ECO moves to a new cone no longer carries the frozen
# signal, so it is never a place to join. A signal with more
# loads than that limit is a tree, which is joined at a leaf, never at its
# root, and at a load of the same pin where there is one, so that a new
# register's clock comes from a register's leaf, not from an SRAM's.
set ties 0
set shields [dict create]

# Collect the nets that carry a driver's signal through its buffers and
# inverter pairs
# A frozen load's own pin can't be trusted for the signal: the repair swaps
# like pins of a gate, so a load's pin may carry another input's net.
set signal_trees [dict create]
proc signal_tree {root} {
    set key [$root getName]
    if {[dict exists $::signal_trees $key]} { return [dict get $::signal_trees $key] }
    set tree [dict create $key 0]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
                set flip 0
            } elseif {[string match sg13g2_inv_* $name]} {
                set flip 1
            } else {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set next [$out getNet]
                if {[dict exists $tree [$next getName]]} continue
                dict set tree [$next getName] [expr {$parity ^ $flip}]
                lappend queue [list $next [expr {$parity ^ $flip}]]
            }
        }
    }
    dict set ::signal_trees $key $tree
    return $tree
}

proc ref_net {ref point {for_pin ""}} {
    lassign $ref kind inst pin loads
    switch $kind {
        cell { return [output_net $inst $pin] }
        reuse {
            set driver [eco_iterm [eco_inst $inst] $pin]
            set root [$driver getNet]
            if {$root eq "NULL"} { error "eco: $inst/$pin drives no net in the layout" }
            set candidates {}
            if {[llength $loads] <= $::env(ECO_MAX_FANOUT)} { lappend candidates [list $root [iterm_xy $driver]] }
            set alike [lmap load $loads { expr {[lindex $load 1] eq $for_pin ? $load : [continue]} }]
            if {[llength $alike]} { set loads $alike }
            set tree [signal_tree $root]
            foreach load $loads {
                if {[dict exists $::rewired_pins [join $load /]]} continue
                set iterm [eco_iterm [eco_inst [lindex $load 0]] [lindex $load 1]]
                set xy [iterm_xy $iterm]
                set net [$iterm getNet]
                if {$xy eq "" || $net eq "NULL"} continue
                if {![dict exists $tree [$net getName]] || [dict get $tree [$net getName]]} continue
                lappend candidates [list $net $xy]
            }
            set best ""
            set best_key {}
            foreach candidate $candidates {
                lassign $candidate net xy
                if {$xy eq ""} continue
                set distance [expr {abs([lindex $xy 0] - [lindex $point 0]) + abs([lindex $xy 1] - [lindex $point 1])}]
                set critical [expr {[driver_slack $net] < $::env(ECO_SLACK_RESERVE)}]
                set full [expr {[llength [$net getITerms]] > $::env(ECO_MAX_FANOUT)}]
                set far [expr {$distance > [ord::microns_to_dbu $::env(ECO_LEAF_REACH)]}]
                set key [list [expr {$full + $far + $critical}] $distance $critical $xy]
                if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] \
                        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                    set best $net
                    set best_key $key
                }
            }
            if {$best eq ""} { return $root }

            # Shield a frozen net with little slack from a long new wire
            # A small buffer beside the frozen pin takes the new wire, so the
            # frozen path sees one input pin more and nothing else.
            lassign $best_key rank distance critical xy
            set tight [expr {[driver_slack $best] < $::env(ECO_SHIELD_SLACK)}]
            if {$tight && $distance > [ord::microns_to_dbu $::env(ECO_SHIELD_REACH)]} {
                set key [$best getName]
                if {![dict exists $::shields $key]} {
                    set shield [odb::dbInst_create $::block [$::db findMaster $::env(ECO_SHIELD_CELL)] eco_shield_[expr {[dict size $::shields] + 1}]]
                    $shield setLocation {*}$xy
                    $shield setPlacementStatus PLACED
                    lappend ::created $shield
                    [eco_iterm $shield A] connect $best
                    set net [odb::dbNet_create $::block "eco_net_[$shield getName]_X"]
                    [eco_iterm $shield X] connect $net
                    dict set ::nets_touched $key 1
                    dict set ::shields $key $net
                    puts [format "eco: %s shields %s from a new load %.1f um away" [$shield getName] $key \
                        [ord::dbu_to_microns $distance]]
                }
                return [dict get $::shields $key]
            }
            return $best
        }
        tie {
            incr ::ties
            set master [expr {$inst ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::ties]
            $tie setLocation {*}$point
            $tie setPlacementStatus PLACED
            lappend ::created $tie
            set net [odb::dbNet_create $::block eco_tie_net_$::ties]
            [eco_iterm $tie [expr {$inst ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
        port {
            set bterm [$::block findBTerm $inst]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no port $inst" }
            return [$bterm getNet]
        }
    }
    error "eco: unknown reference $ref"
}

# Connect the new cells' inputs
set nets_touched [dict create]
set rewired_pins [dict create]
foreach item $eco_rewires { dict set rewired_pins "[lindex $item 0]/[lindex $item 1]" 1 }
set register_names [lmap item $eco_registers { lindex $item 0 }]
foreach item $pending {
    lassign $item name pin ref
    if {$pin eq "CLK" && $name in $register_names} continue
    set cell [eco_inst $name]
    set net [ref_net $ref [$cell getLocation] $pin]
    [eco_iterm $cell $pin] connect $net
    dict set nets_touched [$net getName] 1
}

proc sta_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# Move the changed endpoints onto their new cones
set rewired 0
foreach item $eco_rewires {
    lassign $item inst pin ref
    set iterm [eco_iterm [eco_inst $inst] $pin]
    set old [$iterm getNet]
    set net [ref_net $ref [iterm_xy $iterm] $pin]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} continue
        dict set nets_touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set nets_touched [$net getName] 1
    incr rewired
}
puts "eco: $rewired endpoint pins moved to their new cones, $ties tie cells"

# Put each new register on a scan chain, after its nearest register on the same clock
# The new register takes the link from that register to the next one on
# its chain, through any delay cells on the link, and the same shift enable.
# A link ends at a scan input, a lockup latch or the partition's scan
# input; any other load of the register's output is functional.
proc next_on_chain {q_net} {
    set net $q_net
    for {set hop 0} {$hop < 8} {incr hop} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$name eq "SCD" || ([$master getName] eq $::lockup_master && $name eq "D") \
                    || ([$master isBlock] && [string match scan_in* $name])} { return $iterm }
            if {[llength [[$iterm getInst] getITerms]] <= 4 && [string match *sg13g2_buf* [$master getName]] \
                    || [string match *sg13g2_dlygate* [$master getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return ""
}
# Give the new registers clock leaf buffers of their own
# Every leaf near the new registers already drives the kit's fanout limit
# of eight or one less, so the registers that share a nearest leaf take one
# new leaf buffer. It stands beside that leaf and is fed from the leaf's
# branch net, which lies one buffer above the leaves and has room, so the
# branch keeps its length and the new registers arrive with their
# neighbours. The new buffer drives the longer wire to the registers.
set leaf_buffers [lmap inst [$block getInsts] {
    expr {[string match clkbuf_leaf* [$inst getName]] && [dict exists $frozen_status [$inst getName]] ? $inst : [continue]}
}]
set scan_flops [lmap inst [$block getInsts] {
    expr {[dict exists $frozen_status [$inst getName]] && [$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
}]
set clock_trees [dict create]
set leaf_groups [dict create]
set branch_room [dict create]
foreach item $eco_registers {
    lassign $item name master connections
    set flop [eco_inst $name]
    set clock_ref ""
    foreach connection $connections {
        if {[lindex $connection 0] eq "CLK"} { set clock_ref [lindex $connection 1] }
    }
    if {[lindex $clock_ref 0] ne "reuse"} { error "eco: $name has no clock of the frozen layout" }
    set tree [signal_tree [[eco_iterm [eco_inst [lindex $clock_ref 1]] [lindex $clock_ref 2]] getNet]]
    dict set clock_trees $name $tree
    set here [$flop getLocation]
    set best ""
    set best_distance Inf
    foreach buffer $leaf_buffers {
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL" || ![dict exists $tree [$input getName]] || [dict get $tree [$input getName]]} continue
        set planned [expr {[dict exists $branch_room [$input getName]] ? [dict get $branch_room [$input getName]] : 0}]
        set grouped [expr {[dict exists $leaf_groups [$buffer getName]] ? [llength [dict get $leaf_groups [$buffer getName]]] : 0}]
        if {$grouped >= $::env(ECO_MAX_FANOUT)} continue
        if {!$grouped && [llength [$input getITerms]] + $planned > $::env(ECO_MAX_FANOUT)} continue
        set xy [$buffer getLocation]
        set distance [expr {abs([lindex $xy 0] - [lindex $here 0]) + abs([lindex $xy 1] - [lindex $here 1])}]
        if {$distance < $best_distance} { set best_distance $distance; set best $buffer }
    }
    if {$best eq ""} { error "eco: no clock branch with room for $name" }
    if {![dict exists $leaf_groups [$best getName]]} {
        dict incr branch_room [[[$best findITerm A] getNet] getName]
    }
    dict lappend leaf_groups [$best getName] $flop
    puts [format "eco: %s takes a new clock leaf beside %s, %.1f um away" $name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
set clock_leaves 0
dict for {name flops} $leaf_groups {
    set best [eco_inst $name]
    set leaf [odb::dbInst_create $block [$db findMaster $::env(ECO_LEAF_CELL)] eco_clock_leaf_[incr clock_leaves]]
    $leaf setLocation {*}[$best getLocation]
    $leaf setPlacementStatus PLACED
    lappend created $leaf
    set branch [[$best findITerm A] getNet]
    [$leaf findITerm A] connect $branch
    set net [odb::dbNet_create $block eco_clock_net_$clock_leaves]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    dict set nets_touched [$branch getName] 1
    dict set nets_touched [$net getName] 1
    foreach flop $flops {
        set old [[eco_iterm $flop CLK] getNet]
        if {$old ne "NULL"} {
            [eco_iterm $flop CLK] disconnect
            dict set nets_touched [$old getName] 1
        }
        [eco_iterm $flop CLK] connect $net
    }
    puts "eco: [$leaf getName] beside $name drives [llength $flops] new registers"
}

# Each new register goes after its nearest register on a chain that is at
# most four flops longer than the shortest at its turn, so the chains stay
# within a few flops of each other without long scan links
set chain_of [dict create]
set chain_length [dict create]
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "length"} { dict set chain_length [lindex $line 1] [lindex $line 2] }
    if {[lindex $line 0] eq "flop"} { dict set chain_of [lindex $line 2] [lindex $line 1] }
}
close $channel
if {![dict size $chain_length] || ![dict size $chain_of]} { error "eco: no scan chains in $::env(ECO_CHAINS)" }
set spliced 0
foreach item $eco_registers {
    lassign $item name master connections
    set flop [eco_inst $name]
    if {[$flop findITerm SCD] eq "NULL"} continue
    set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
    set chains [dict keys [dict filter $chain_length script {key length} { expr {$length <= $shortest + 4} }]]
    set tree [dict get $clock_trees $name]
    set here [$flop getLocation]
    set best ""
    set best_distance Inf
    foreach other $scan_flops {
        set plain [string map {\\ ""} [$other getName]]
        if {![dict exists $chain_of $plain] || [dict get $chain_of $plain] ni $chains} continue
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $tree [$clock getName]] || [dict get $tree [$clock getName]]} continue
        set link [next_on_chain [[eco_iterm $other Q] getNet]]
        if {$link eq ""} continue
        set xy [$other getLocation]
        set distance [expr {abs([lindex $xy 0] - [lindex $here 0]) + abs([lindex $xy 1] - [lindex $here 1])}]
        if {$distance < $best_distance} { set best_distance $distance; set best [list $other $link] }
    }
    if {$best eq ""} { error "eco: no register on $name's clock to splice its scan link after" }
    lassign $best other link
    set chain [dict get $chain_of [string map {\\ ""} [$other getName]]]
    set link_net [$link getNet]
    [eco_iterm $flop SCE] connect [[eco_iterm $other SCE] getNet]
    $link disconnect
    [eco_iterm $flop SCD] connect $link_net
    $link connect [output_net $name Q]
    foreach net [list $link_net [[eco_iterm $other SCE] getNet] [[eco_iterm $flop Q] getNet]] { dict set nets_touched [$net getName] 1 }
    dict incr chain_length $chain
    puts [format "eco: %s on scan chain %s after %s, %.1f um away" $name $chain [$other getName] [ord::dbu_to_microns $best_distance]]
    incr spliced
}

# Sweep the gates that now drive nothing
set swept 0
set swept_names {}
for {set round 0} {$round < 50} {incr round} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
        }
        if {$outputs && !$loaded} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets_touched [$net getName] 1 }
        }
        lappend swept_names [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
}
set emptied 0
foreach name [dict keys $nets_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset nets_touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: $spliced registers spliced into the scan chains, $swept dead cells swept, $emptied empty nets removed"
set channel [open $report_dir/eco_swept.txt w]
puts $channel [join [lsort $swept_names] \n]
close $channel

# Legalize the new cells with every frozen cell and filler locked
set fresh [lmap inst $created { expr {[catch {$inst getName}] ? [continue] : $inst} }]
puts "eco: [clear_fillers $fresh 12.0 3] fillers taken out beside [llength $fresh] new cells"
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name]} {
        $inst setPlacementStatus [dict get $frozen_status $name]
    } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Size and buffer the new cells on the global routes' parasitics, with
# every frozen cell and every untouched net held, then legalize what the
# repair added
proc repair_new_cells {label} {
    set block [ord::get_db_block]

    # Make room beside every new cell, so that a cell that the repair sizes
    # up stays where it is
    set ::created [lmap inst $::created { expr {[catch {$inst getName}] ? [continue] : $inst} }]
    clear_fillers $::created 4.0
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $::frozen_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst $::created {
        set name [$inst getName]
        if {[$block findInst $name] ne "NULL"} { unset_dont_touch [get_cells [sta_name $name]] }
    }
    foreach name [dict keys $::nets_touched] {
        if {[$block findNet $name] ne "NULL"} { unset_dont_touch [get_nets [sta_name $name]] }
    }
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    set repairs [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]

    # Rename repair cells that took the name of a swept cell, so that no new
    # cell reads as a frozen one moved
    set renamed 0
    foreach inst $repairs {
        if {[lsearch -exact $::swept_names [$inst getName]] >= 0} {
            $inst rename "eco_repair_[incr ::repair_names]"
            incr renamed
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set ::nets_touched [[$iterm getNet] getName] 1 }
        }
    }
    set ::created [concat $::created $repairs]
    puts "$label: [llength $repairs] cells added by the repair, $renamed renamed, [clear_fillers $repairs 8.0] fillers taken out beside them"
    foreach inst [$block getInsts] {
        if {[dict exists $::frozen_status [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::frozen_status $name]} {
            $inst setPlacementStatus [dict get $::frozen_status $name]
        } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    return [llength $repairs]
}
set repair_names 0

# Route the touched nets again from their global routes
foreach name [dict keys $nets_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Repair ahead of the detailed route, so that the router runs once
estimate_parasitics -global_routing
report_corners "eco: placed"
global_route -start_incremental
repair_new_cells "eco: placed"
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: [dict size $nets_touched] nets routed again"
set channel [open $report_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $nets_touched]] \n]
close $channel
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Cure the antenna violations of the new wires
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: round $round, $antennas antenna violations"
    if {!$antennas} break
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    set diodes [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
    puts "eco: [clear_fillers $diodes 2.0] fillers taken out beside [llength $diodes] diodes"
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_status [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen_status $name]} {
            $inst setPlacementStatus [dict get $frozen_status $name]
        } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}
extract_corners
report_corners "eco: routed"

# Repair again on the extracted wires only where the routed layout still misses
if {[misses]} {
    global_route -start_incremental
    if {[repair_new_cells "eco: routed"]} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
        detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
        extract_corners
        report_corners "eco: repaired"
    } else {
        global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
    }
}
lassign [router_markers $report_dir/eco_drc.rpt] markers nets
set antennas [check_antennas -report_file $report_dir/antennas_eco.rpt]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} { incr added }
}
set channel [open $report_dir/eco_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} { puts $channel [$inst getName] }
}
close $channel
puts "eco: $markers router markers, $antennas antenna violations, $added cells beside the frozen ones and fillers"

# Save the database and the files that sign-off and the checks read
source $::env(FLOW_DIR)/save.tcl
set final_dir [file dirname $::env(STAGE_OUTPUT)]/final
file mkdir $final_dir
write_def $final_dir/aukiview.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final_dir/aukiview.v
puts "eco: wrote $final_dir/aukiview.def and its netlist"
