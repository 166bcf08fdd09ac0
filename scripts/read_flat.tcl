# Flat hierarchy of the chip and its partition

# Name the kit views of each corner
set platform $::env(PLATFORM)
set io_lib_dir $::env(IO_LIB_DIR)
set corner_views [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
        $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib macro/pixel_array/pixel_array_slow.lib] \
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

# Read the parasitics of both levels at each corner
foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF_[string toupper $corner])
    read_spef -corner $corner -path $partition $::env(PARTITION_SPEF_[string toupper $corner])
}
puts "flat: parasitics of both levels read at $corners in [expr {[clock seconds] - $start}] s"

# Read the chip's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "flat: constraints [file tail $::env(SDC)] read after [expr {[clock seconds] - $start}] s"
