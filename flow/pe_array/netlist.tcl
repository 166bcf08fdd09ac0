# Netlist of a stage

read_db $::env(STAGE_INPUT)
write_verilog $::env(NETLIST_OUTPUT)
puts "netlist: wrote $::env(NETLIST_OUTPUT)"
