# Layout of either level

set platform $::env(PLATFORM)
foreach lef [list sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist] {
    read_lef $platform/lef/$lef.lef
}
foreach lef [list $::env(PIXEL_LEF) $::env(PARTITION_LEF)] {
    if {$lef ne ""} { read_lef $lef }
}
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_def $::env(LAYOUT_DEF)
puts "layout: [file tail $::env(LAYOUT_DEF)], [llength [[ord::get_db_block] getInsts]] instances"
