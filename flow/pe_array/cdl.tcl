# Partition netlist for LVS

read_db $::env(STAGE_INPUT)
write_cdl -masters $::env(CELL_CDL) $::env(CDL_OUTPUT)
puts "cdl: wrote $::env(CDL_OUTPUT)"
