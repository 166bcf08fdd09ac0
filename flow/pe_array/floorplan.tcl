# PE array floorplan

# Read the cells, the slow corner and the synthesized netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY_SLOW) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design pe_array
read_sdc $::env(SDC_FILE)

# Size the core in whole rows and sites, so that nothing is lost to snapping,
# with the die's corner at the origin
set site_width 0.48
set row_height 3.78
set margin_x [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay the routing tracks on the cells' grid
# The kit's own tracks miss the cells' pins; 0.48 um across and 0.42 um along
# the rows on Metal1 to Metal5 put every pin on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the core and the PE grid pitch in microns
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set column_pitch [expr {($core_right - $core_left) / 16.0}]
set row_pitch [expr {($core_top - $core_bottom) / 16.0}]
puts [format "floorplan: core %.2f x %.2f um, PE pitch %.2f x %.2f um" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $column_pitch $row_pitch]

# Place a list of pins evenly over a stretch of one edge
# The pins are spread over the middle half of the stretch, in list order.
proc place_edge_pins {names edge from to layer} {
    global die_top die_right
    set count [llength $names]
    set start [expr {$from + 0.25 * ($to - $from)}]
    set step [expr {0.5 * ($to - $from) / max($count, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 $along] }
            north { set location [list $along $die_top] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Order the bits of a bus from bit 0 up
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Put each column's load byte on the north edge above its column
set north $::env(PIN_LAYER_NORTH_SOUTH)
for {set column 0} {$column < 16} {incr column} {
    set left [expr {$core_left + $column * $column_pitch}]
    set bits [lrange [bus_bits load_data 128] [expr {8 * $column}] [expr {8 * $column + 7}]]
    place_edge_pins $bits north $left [expr {$left + $column_pitch}] $north
}

# Put the load controls, clock and reset between the middle two columns
# The row decode and the reset reach every PE row, and the clock tree is
# driven from above the partition, so these enter at the centre.
set centre [expr {$core_left + 8 * $column_pitch}]
set controls [concat [bus_bits load_row 4] load_valid load_plane_mode [bus_bits load_base 5] clk rst_n]
place_edge_pins $controls north [expr {$centre - 0.5 * $column_pitch}] \
    [expr {$centre + 0.5 * $column_pitch}] $north

# Put each column's count on the south edge under its column
for {set column 0} {$column < 16} {incr column} {
    set left [expr {$core_left + $column * $column_pitch}]
    set bits [lrange [bus_bits sum_count 80] [expr {5 * $column}] [expr {5 * $column + 4}]]
    place_edge_pins $bits south $left [expr {$left + $column_pitch}] $north
}
place_pin -pin_name sum_valid -layer $north -location [list $centre 0] -force_to_die_boundary

# Put the instruction on the west edge across the middle rows
set west $::env(PIN_LAYER_WEST)
set instruction [concat [bus_bits instr_a_addr 5] [bus_bits instr_b_addr 5] [bus_bits instr_b_sel 3] \
    [bus_bits instr_lut 8] instr_invert_b instr_xor_mask [bus_bits instr_d_addr 5] [bus_bits instr_dest 2] \
    instr_carry_write instr_masked instr_threshold_bit instr_count_enable instr_count_all \
    [bus_bits instr_count_row 4] scan_en test_mode]
place_edge_pins $instruction west [expr {$core_bottom + 4 * $row_pitch}] \
    [expr {$core_bottom + 12 * $row_pitch}] $west

# Put the scan ports at the ends of the two chains
# Each chain snakes east and west through an even number of bands of its
# half, from the north edge of the half to its south edge, so it starts and
# ends on the west edge.
place_pin -pin_name {scan_in[0]} -layer $west -location [list 0 [expr {$core_top - 0.5 * $row_pitch}]] -force_to_die_boundary
place_pin -pin_name {scan_out[0]} -layer $west -location [list 0 [expr {$core_bottom + 8.5 * $row_pitch}]] -force_to_die_boundary
place_pin -pin_name {scan_in[1]} -layer $west -location [list 0 [expr {$core_bottom + 7.5 * $row_pitch}]] -force_to_die_boundary
place_pin -pin_name {scan_out[1]} -layer $west -location [list 0 [expr {$core_bottom + 0.5 * $row_pitch}]] -force_to_die_boundary

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

# Hold each PE's registers to a band across the middle of its cell of the
# 16 x 16 grid, row 0 at the north
# Left free, the placer keeps the mesh of neighbours but turns and folds it,
# so that PE (0,0) ended up at the east edge. Only the registers carry the
# PE's name, and its logic follows them into the rows between the bands,
# which the placer keeps for cells of no region.
set band_rows $::env(PE_BAND_ROWS)
set pe_rows [expr {$::env(CORE_ROWS) / 16}]
set band_offset [expr {($pe_rows - $band_rows) / 2}]
set groups {}
for {set row 0} {$row < 16} {incr row} {
    for {set column 0} {$column < 16} {incr column} {
        set name "pe_${row}_${column}"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        set x0 [expr {round(($core_left + $column * $column_pitch) * $micron)}]
        set x1 [expr {round(($core_left + ($column + 1) * $column_pitch) * $micron)}]
        set y1 [expr {round(($core_top - ($row * $pe_rows + $band_offset) * $row_height) * $micron)}]
        set y0 [expr {$y1 - round($band_rows * $row_height * $micron)}]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        dict set groups $row,$column [odb::dbGroup_create $region $name]
    }
}
set grouped 0
foreach inst [$block getInsts] {
    if {[regexp {^g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]\.} [$inst getName] -> row column]} {
        [dict get $groups $row,$column] addInst $inst
        incr grouped
    }
}
if {$grouped != 256 * $::env(PE_REGISTERS)} {
    error "floorplan: $grouped PE registers held to the grid, not [expr {256 * $::env(PE_REGISTERS)}]"
}
puts "floorplan: $grouped PE registers held to their grid cells"

# The kit's cells carry their own well ties, so no tap cells are placed

source $::env(FLOW_DIR)/save.tcl
