# Netlist and parasitics of a level's layout

source [file join [file dirname [info script]] read_layout.tcl]

# Write the netlist without fillers, corners, decaps and bond pads
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUTPUT).v
puts "extract: netlist $::env(OUTPUT).v without [llength [lsort -unique $physical]] physical cell types"

# Take the wires' parasitics: extracted where the nets are routed, else
# estimated from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $::env(OUTPUT).nominal.spef
    set source "extracted from the wires of $routed routed nets"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(OUTPUT).nominal.spef
    set source "estimate from the placement, no routed nets"
}

# Scale the capacitance to the corners as the partition's extraction does:
# 12% more at the slow corner, 12% less at the fast one
set channel [open $::env(OUTPUT).nominal.spef]
set nominal [read $channel]
close $channel
foreach corner {slow fast} scale {1.12 0.88} {
    set channel [open $::env(OUTPUT).$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $channel
}
set channel [open $::env(OUTPUT).source w]
puts $channel $source
close $channel
puts "extract: parasitics $source"
puts "PASS extract_level"
