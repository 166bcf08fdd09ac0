# Port buffer check

# Repairs may split a port's load over several buffers, or put a delay cell
# there for hold, and a diode may sit beside them. An unread port has
# nothing to buffer; the clock meets the tree's root.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set others [lsearch -all -inline -not -regexp $masters {^sg13g2_(buf_|dlygate|antennanp)}]
    if {[llength $others] || ([llength $masters] && [lsearch -regexp $masters {^sg13g2_(buf_|dlygate)}] < 0)} {
        lappend unbuffered [$bterm getName]
    }
}
puts "final: [llength $unbuffered] ports without a buffer [lrange $unbuffered 0 4]"
