# Vt mix of a netlist

lassign $argv netlist limit
set counts [dict create R 0 L 0 SL 0]
set total 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]} {
        if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
            continue
        }
        dict incr counts $flavour
        incr total
    }
}
close $channel

set share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
puts [format "vt: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share >= $limit} {
    puts "vt: FAILED: SLVT is $limit% of the cells or more"
    exit 1
}
