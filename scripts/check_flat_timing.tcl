# Flat setup and hold of one mode

source [file join [file dirname [info script]] read_flat.tcl]
set mode $::env(MODE)

# Report each corner's worst slacks, and the ends that fail
set negative 0
foreach corner $corners {
    foreach check {setup hold} delay {max min} {
        set slack [sta::worst_slack -$delay -scene $corner]
        puts [format "flat: %-5s %-4s %-5s worst slack %8.3f ns%s" $mode $corner $check $slack $::env(ESTIMATE)]
        if {$slack < 0} {
            incr negative
            report_checks -path_delay $delay -scenes $corner -slack_max 0 -format end -group_path_count 5 -digits 3
            report_checks -path_delay $delay -scenes $corner -slack_max 0 -format full_clock_expanded -digits 3 -fields {fanout}
        }
    }
}

if {$negative} {
    puts "flat: $mode mode fails with $negative negative worst slacks"
    exit 1
}
puts "flat: $mode mode passes"
