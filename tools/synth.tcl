# Synthesis of one level

lassign $argv level top out_dir sdc
set sources [lrange $argv 4 end]
if {$level eq "" || $top eq "" || $out_dir eq "" || $sdc eq "" || ![llength $sources]} {
    error "synth.tcl needs LEVEL TOP OUT_DIR SDC SOURCE.."
}
file mkdir $out_dir
puts "synth: $level ($top), [llength $sources] sources, into $out_dir"

# Read the slow corner, cells first so that they set the units
set_thread_count $::env(THREADS)
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}

# Read the technology and cell views, so that wires follow the metal stack
# instead of the library's wire load model
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# Bar scan flops, latches, tristate drivers and pads
# Scan flops come in by the swap after the floorplan, so the netlist has to
# hold plain flops for the swap to find.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text under its own name and polarity, so that
# the equivalence checker and the register check of sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each constant output a tie cell of its own, so that the scan stitch can
# take the tie off scan_out
set_tie_cells -per_port

# Name the reset, which is held at the start of the equivalence check
if {[info exists ::env(SYNTH_RESET)] && $::env(SYNTH_RESET) ne ""} {
    set_reset_inputs $::env(SYNTH_RESET)
}

# Keep the blocks that are hardened apart as black boxes
set options {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options $sources

# Read the level's constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesize, with the stages that guide the equivalence check
set hints $out_dir/hints
file delete -force $hints
synthesize -effort $::env(SYNTH_EFFORT) -stages $hints
write_hints $hints

# Write the netlist and the reports
write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
puts "synth: wrote $out_dir/$level.v"
