# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

# Swap each flop for its scan twin, keeping name, place, nets and grid group
# The swap is done before the power grid, because the kit's scan replacement
# crashes once the grid is built.
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[[$inst getMaster] isSequential] && ![string match *slgcp* $master]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster [dict get $twins $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Stop on a register that has no scan twin
if {[llength $left]} {
    error "scan swap: [llength $left] registers without a scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flops swapped"

source $::env(FLOW_DIR)/save.tcl
