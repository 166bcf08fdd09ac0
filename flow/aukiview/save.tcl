# Stage save

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "saved [file tail $::env(STAGE_OUTPUT)] and its DEF"
