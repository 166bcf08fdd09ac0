# Parasitics of the routed layout at both corners

# Extract once with the platform's rules, which are nominal, and read the
# result at each corner with the spread of the kit's other rule sets: 12%
# more capacitance at the slow corner and 12% less at the fast one, as the
# sign-off timing takes them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir
write_spef $spef_dir/nominal.spef
set channel [open $spef_dir/nominal.spef]
set nominal [read $channel]
close $channel
foreach corner {slow fast} scale {1.12 0.88} {
    set channel [open $spef_dir/$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $channel
    read_spef -corner $corner $spef_dir/$corner.spef
}
unset nominal
puts "extract: parasitics of both corners in $spef_dir"
