# Tile hot spots

source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/views.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_def $::env(TILE_PLACED_DEF)

# The x range, from the tile's own origin, that holds the middle 90% of the
# lanes' and the update buffer's cells. The top's straps are upright, so
# only x counts, and the mirrored bottom row keeps the same range.
set xs {}
foreach inst [cluster_find_insts $::env(TILE_HOT_PATTERNS)] {
    set box [$inst getBBox]
    lappend xs [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {[llength $xs] == 0} {
    flow_fail "tile hot spots: no cell of the tile matches $::env(TILE_HOT_PATTERNS)"
}
set xs [lsort -real $xs]
set count [llength $xs]
set left [lindex $xs [expr {int(0.05 * $count)}]]
set right [lindex $xs [expr {int(0.95 * $count) - 1}]]
set origin [flow_microns [[[flow_block] getDieArea] xMin]]

set channel [open $::env(TILE_HOT_FILE) w]
puts $channel "# Lanes and update buffer of the tile, [llength $xs] cells, from $::env(TILE_PLACED_DEF)"
puts $channel [format "set tile_hot_left %.2f" [expr {$left - $origin}]]
puts $channel [format "set tile_hot_right %.2f" [expr {$right - $origin}]]
close $channel
flow_progress [format "tile hot spots: %d cells between x = %.2f and %.2f um of the tile" $count $left $right]
