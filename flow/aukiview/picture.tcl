# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Abstracts and layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach sram $sram_masters {
    read_lef $sram_lef_dir/$sram.lef
}
read_lef $::env(PIXEL_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Draw the whole die, cells over the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $width $::env(PICTURE)
puts "picture: $::env(PICTURE)"
