# Flat setup and hold of one mode at one corner

source [file join [file dirname [info script]] read_flat.tcl]
set mode $::env(MODE)
set corner [lindex $corners 0]

# Report the worst slacks, and the ends that fail
# A slack of infinity means that no path was timed, which fails as well.
set negative 0
set untimed 0
foreach check {setup hold} delay {max min} {
    set slack [sta::worst_slack -$delay -scene $corner]
    if {$slack > 1e29} {
        puts [format "flat: %-5s %-4s %-5s no path timed" $mode $corner $check]
        incr untimed
        continue
    }
    puts [format "flat: %-5s %-4s %-5s worst slack %8.3f ns%s" $mode $corner $check $slack $::env(ESTIMATE)]
    if {$slack < 0} {
        incr negative
        report_checks -path_delay $delay -scenes $corner -slack_max 0 -format end -group_path_count 5 -digits 3
        report_checks -path_delay $delay -scenes $corner -slack_max 0 -format full_clock_expanded -digits 3 -fields {fanout}
    }
}

if {$negative || $untimed} {
    puts "flat: $mode $corner fails with $negative negative worst slacks and $untimed checks without a path"
    exit 1
}
puts "flat: $mode $corner passes"
