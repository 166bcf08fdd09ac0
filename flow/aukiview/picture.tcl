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
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} { set area $::env(PICTURE_AREA) }

# Leave the signal wires out where they would hide the marked cells
if {[info exists ::env(PICTURE_CELLS_ONLY)] && $::env(PICTURE_CELLS_ONLY)} {
    gui::set_display_controls "Nets/*" visible false
}

# Mark the cells that a file lists, such as an ECO's new cells
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    set channel [open $::env(PICTURE_HIGHLIGHT)]
    set marked 0
    foreach name [split [read $channel] \n] {
        if {$name eq ""} continue
        gui::highlight_inst $name 0
        incr marked
    }
    close $channel
    puts "picture: $marked cells marked from $::env(PICTURE_HIGHLIGHT)"
}
save_image -area $area -width $width $::env(PICTURE)
puts "picture: $::env(PICTURE)"
