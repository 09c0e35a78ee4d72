# Bump feed points

source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/views.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
flow_open_stage 1_floorplan

# The package's bumps stand at a fixed pitch in x and y. The array is
# centred on the cluster, and VDD and VSS alternate as on a checkerboard.
set block [flow_block]
set die_box [$block getDieArea]
set die_width [flow_microns [$die_box xMax]]
set die_height [flow_microns [$die_box yMax]]
set pitch $::env(BUMP_PITCH)
set columns [expr {int(floor($die_width / $pitch))}]
set rows [expr {int(floor($die_height / $pitch))}]
set x_first [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y_first [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# The top supply layer's straps of each net, as x ranges and y extents
set layer [[[ord::get_db] getTech] findLayer $::env(TOP_SUPPLY_LAYER)]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            dict lappend straps $net_name [list [flow_microns [$box xMin]] [flow_microns [$box xMax]] \
                [flow_microns [$box yMin]] [flow_microns [$box yMax]]]
        }
    }
}

# A bump's pad spreads its current over every strap of its net under it, so
# each strap under the pad gets feed points along the pad's height. One point
# a bump would read the drop of a needle instead.
set half_pad [expr {$::env(BUMP_PAD) / 2}]
set step [expr {$::env(PDN_MESH_PITCH) / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$x_first + $column * $pitch}]
        set y [expr {$y_first + $row * $pitch}]
        set points 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap x0 x1 y0 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $x) > $half_pad} {
                continue
            }
            for {set point_y [expr {$y - $half_pad + $step / 2}]} {$point_y < $y + $half_pad} {set point_y [expr {$point_y + $step}]} {
                if {$point_y > $y0 && $point_y < $y1} {
                    dict lappend sources $net_name [format {["%s", %.3f, %.3f]} $::env(TOP_SUPPLY_LAYER) $centre $point_y]
                    incr points
                }
            }
        }
        if {$points == 0} {
            flow_fail [format "power sources: no %s strap under the bump at (%.2f, %.2f)" $net_name $x $y]
        }
        dict incr bumps $net_name
    }
}

set file $::env(BUILD_DIR)/power_sources.toml
set channel [open $file w]
puts $channel [format "# Bumps at %.0f um pitch, %d columns from x = %.2f and %d rows from y = %.2f um, VDD at the lower left" \
    $pitch $columns $x_first $rows $y_first]
puts $channel [format "# Points on the %s straps under each bump's %.0f um pad" $::env(TOP_SUPPLY_LAYER) $::env(BUMP_PAD)]
puts $channel "\[power.sources\]"
foreach net_name {VDD VSS} {
    puts $channel "$net_name = \["
    puts $channel "  [join [dict get $sources $net_name] ",\n  "]"
    puts $channel "\]"
}
close $channel
flow_progress [format "power sources: %d VDD and %d VSS bumps, %d and %d feed points, in %s" \
    [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $sources VDD]] \
    [llength [dict get $sources VSS]] $file]
