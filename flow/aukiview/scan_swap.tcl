# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin, shift enable on SCAN_EN
set scan_enable [[[pad_for_port SCAN_EN] findITerm p2c] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} continue
    set scan_master [$db findMaster [dict get $scan_map $master_name]]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }
    # The twin has more pins than the flop, so the instance is made anew
    # under the same name.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[$master getName] in [list $lockup_master $clock_gate_master]} continue
    if {[$master isSequential] && ![string match *sdf* [$master getName]]} { incr left }
}
if {$left} { error "scan swap: $left registers have no scan twin" }
puts "scan swap: $swapped flops now scan flops, shift enable on [$scan_enable getName]"
