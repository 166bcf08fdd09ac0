# Abstract and netlists

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Give the sensor supplies their bond pads as pins
# The layout has ports on the bond pads of the core and I/O supplies, but
# none for the analog pads' nets. Each such net gets one here, on its bond
# pads and on the layer of the other ports, for the abstract and the
# netlist; without it the abstract would take the net's straps as pins.
set pin_layer ""
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { set pin_layer [$box getTechLayer] }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] || [llength [$net getBTerms]]} continue
    set bond_pads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match COVER* [[$inst getMaster] getType]]} { lappend bond_pads $inst }
    }
    if {![llength $bond_pads]} continue
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach inst $bond_pads {
        set bpin [odb::dbBPin_create $bterm]
        set box [$inst getBBox]
        odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
    set count [llength $bond_pads]
    puts "handoff: [$net getName] gets a pin on $count bond pad[expr {$count == 1 ? "" : "s"}]"
}

# Write the abstract
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "handoff: wrote $::env(VIEW_LEF)"
}

# Write the netlist with supply pins
# It leaves out the same physical cells as the final stage's netlist, so
# that both netlists hold the same instances.
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $::env(VIEW_SUPPLY_NETLIST)
puts "handoff: wrote $::env(VIEW_SUPPLY_NETLIST)"
