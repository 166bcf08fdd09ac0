# Flat hierarchy of the chip and its partition

# Name the kit views of each corner
set platform $::env(PLATFORM)
set io_lib_dir $::env(IO_LIB_DIR)
set corner_views [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
        $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib macro/pixel_array/pixel_array_slow.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
        $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib macro/pixel_array/pixel_array_typ.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io_lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
        $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib macro/pixel_array/pixel_array_fast.lib]]
set corners $::env(CORNERS)

# Read the cells of each corner
define_corners {*}$corners
foreach corner $corners {
    foreach liberty [dict get $corner_views $corner] {
        read_liberty -corner $corner $liberty
    }
}

# Link the chip's netlist with the partition's
set start [clock seconds]
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design aukiview
set partition $::env(PARTITION_INSTANCE)
puts "flat: linked [llength [get_cells -hierarchical *]] instances, $partition from [file tail $::env(PARTITION_NETLIST)]"

# Read the merged parasitics of both levels at each corner
# Each reading replaces the corner's parasitics in this timer, so the
# partition's come merged into the chip's file rather than by read_spef -path.
# Only the ports, the pads' outer pins, tie cells' constant nets and
# outputs on no net (the spare cells') may go without parasitics, and a net
# into the partition only past its boundary.
foreach corner $corners {
    read_spef -corner $corner $::env(FLAT_SPEF_[string toupper $corner])
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing {}
    set section ""
    set driver ""
    set exempt 0
    foreach line [split $report "\n"] {
        if {[regexp {^ (\S+)$} $line -> driver]} {
            set exempt 1
            if {[get_ports -quiet $driver] ne ""} continue
            set pin [get_pins -quiet $driver]
            if {$pin ne "" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
                && ![string match */p2c $driver]} continue
            if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
            if {$pin ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set exempt 0
            if {[string match "*partially*" $section]} continue
            lappend missing $driver
        } elseif {[regexp {^  (\S+)$} $line -> load]} {
            if {$exempt} continue
            set inner_driver [string match "$::env(PARTITION_INSTANCE)/*" $driver]
            set inner_load [string match "$::env(PARTITION_INSTANCE)/*" $load]
            if {$inner_driver == $inner_load} { lappend missing "$driver to $load" }
        } elseif {[regexp {^Found} $line]} {
            set section $line
        }
    }
    if {[llength $missing]} {
        puts "flat: [llength $missing] nets without parasitics at $corner, such as [lrange $missing 0 4]"
        puts "FAIL $::env(CHECK_NAME): the parasitics do not cover the netlists"
        exit 1
    }
}
puts "flat: parasitics of both levels read at $corners in [expr {[clock seconds] - $start}] s"

# Read the chip's constraints, on the built trees where both levels have one
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "flat: constraints [file tail $::env(SDC)] read after [expr {[clock seconds] - $start}] s,\
    [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks, no tree yet"}]"
