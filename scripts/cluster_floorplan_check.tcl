# Cluster floorplan check

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc microns {dbu} {
    return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc result {name ok text} {
    if {$ok} {
        incr ::passed
        puts "flow: check $name: ok, $text"
    } else {
        incr ::failed
        puts "flow: check $name: FAILED, $text"
    }
    flush stdout
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
puts [format "flow: check %s of %s, die %.2f x %.2f um" $stage [$block getName] $die_width $die_height]

# Find the tiles in index order
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MODULE) && [regexp {([0-9]+)$} [$inst getName] -> index]} {
        lappend tiles [list $index $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
result tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"

# Check rows and orientation: tiles 0 to 3 on top, upright, and 4 to 7 at
# the bottom, mirrored about x, each row from left to right. The bottom row
# may stand up to one M4 pitch off the die edge.
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height}]
set index 0
set wrong {}
foreach tile $tiles {
    set box [$tile getBBox]
    set top [expr {$index < 4}]
    set want_orient [expr {$top ? "R0" : "MX"}]
    set want_y [expr {$top ? $spine_top : 0.0}]
    set lift [expr {[microns [$box yMin]] - $want_y}]
    if {[$tile getOrient] ne $want_orient || $lift < -0.001 || $lift > ($top ? 0.001 : 0.048)} {
        lappend wrong "[$tile getName] [$tile getOrient] at y = [microns [$box yMin]]"
    }
    if {$index % 4 > 0} {
        set before [[lindex $tiles [expr {$index - 1}]] getBBox]
        if {[$before xMax] >= [$box xMin]} {
            lappend wrong "[$tile getName] is not right of its neighbour"
        }
    }
    if {![string match FIRM [$tile getPlacementStatus]] && ![string match LOCKED [$tile getPlacementStatus]]} {
        lappend wrong "[$tile getName] is [$tile getPlacementStatus]"
    }
    incr index
}
result tile_rows [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : [format "top row R0 at y = %.3f, bottom row MX at y = %.3f um" \
        $spine_top [microns [[[lindex $tiles end] getBBox] yMin]]]}]

# Check that every tile's pins face the spine
set wrong {}
foreach tile $tiles {
    set box [$tile getBBox]
    set facing [expr {[$box yMin] > [$die yMax] / 2 ? [$box yMin] : [$box yMax]}]
    foreach iterm [$tile getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] > $facing || [$pin_box yMax] < $facing} {
            lappend wrong "[$tile getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result tile_pin_edge [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins off the spine edge, such as [lindex $wrong 0]" : "every tile's signal pins lie on the edge that faces the spine"}]

# Check the channels between neighbours, the spine between the rows and the
# tiles' distance from the die edge
set widths {}
for {set index 0} {$index < 8} {incr index} {
    if {$index % 4 == 3} {
        continue
    }
    set left [[lindex $tiles $index] getBBox]
    set right [[lindex $tiles [expr {$index + 1}]] getBBox]
    lappend widths [microns [expr {[$right xMin] - [$left xMax]}]]
}
set widest [tcl::mathfunc::max {*}$widths]
result channel_width [expr {$widest <= $::env(MAX_CHANNEL_WIDTH)}] \
    [format "channels %s um, at most %.2f um" [join [lsort -unique -real $widths] {, }] $::env(MAX_CHANNEL_WIDTH)]
set spine [expr {$spine_top - $spine_bottom}]
result spine_height [expr {abs($spine - $::env(SPINE_HEIGHT)) < 0.001}] [format "spine band %.2f um high" $spine]
set outer [expr {max([microns [[[lindex $tiles 3] getBBox] xMax]] - $die_width, -[microns [[[lindex $tiles 0] getBBox] xMin]])}]
result die_edge [expr {abs($outer) < 0.001}] "the outer tiles touch the die's west and east edges"

# Check that the channels stay plain: rows and cells only in the spine band
set outside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top} {
        incr outside
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top} {
        incr outside
    }
}
result plain_channels [expr {$outside == 0}] \
    [expr {$outside ? "$outside rows or cells lie outside the spine band" : "rows and cells lie in the spine band alone"}]

# Check each group of pins for its edge, layer and span
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}
set groups [list \
    memory {mem*} north $::env(NORTH_PIN_LAYER) [list x [expr {$die_width / 4}] [expr {3 * $die_width / 4}]] \
    clock {clk rst_n} north $::env(NORTH_PIN_LAYER) [list x [expr {$die_width / 4}] [expr {3 * $die_width / 4}]] \
    ring {ring_clk ring_rst_n pt_in_*} west $::env(SIDE_PIN_LAYERS) [list y $spine_bottom $spine_top] \
    pass_out {pt_out_*} east $::env(SIDE_PIN_LAYERS) [list y $spine_bottom $spine_top] \
    test {test_mode scan_en scan_in* scan_out*} south $::env(SOUTH_PIN_LAYER) [list x 0 $die_width]]
set grouped {}
foreach {group patterns side layers span} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr count
        lappend grouped $name
        set box [$bterm getBBox]
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        lassign $span axis low high
        set position [expr {$axis eq "x" ? [microns [expr {([$box xMin] + [$box xMax]) / 2}]] : [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        if {[pin_side $bterm] ne $side || [$layer getName] ni $layers || $position < $low || $position > $high} {
            lappend wrong "$name ([pin_side $bterm], [$layer getName], [format %.2f $position])"
        }
    }
    result pins_$group [expr {$count > 0 && [llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] of $count misplaced, such as [lindex $wrong 0]" : "$count pins on the $side edge on [join $layers /] between $low and $high um"}]
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        lappend loose [$bterm getName]
    }
}
result pins_all [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "no group holds [join [lrange $loose 0 4] {, }]" : "every signal port is in a group"}]

# Check the routing layers: signal pins and the router's settings up to M7,
# and the supply's own straps on M7, M8 and M9
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set settings_ok [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(TOP_SUPPLY_LAYER) eq "M9"}]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $max_layer} {
                lappend high [$bterm getName]
            }
        }
    }
}
set mesh {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr mesh [[$box getTechLayer] getName]
            }
        }
    }
}
set mesh_ok [expr {[dict exists $mesh M8] && [dict exists $mesh M9] && [dict exists $mesh M7]}]
result routing_layers [expr {$settings_ok && $mesh_ok && [llength $high] == 0}] \
    [format "signals %s to %s, supply to %s, %s straps on M7, %s on M8, %s on M9%s" \
        $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) $::env(TOP_SUPPLY_LAYER) \
        [expr {[dict exists $mesh M7] ? [dict get $mesh M7] : 0}] \
        [expr {[dict exists $mesh M8] ? [dict get $mesh M8] : 0}] \
        [expr {[dict exists $mesh M9] ? [dict get $mesh M9] : 0}] \
        [expr {[llength $high] ? ", but [lindex $high 0] is above M7" : ""}]]

# Check the regions: each FIFO under its own tile and each pass-through
# stage at its own edge
set wrong {}
set checked 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[regexp {^u_spine\.g_tile\[([0-9])\]\.u_req_fifo\.} $name -> index]} {
        incr checked
        set tile_box [[lindex $tiles $index] getBBox]
        if {$x < [microns [$tile_box xMin]] || $x > [microns [$tile_box xMax]]} {
            lappend wrong $name
        }
    } elseif {[string match u_spine.u_pt_west.* $name]} {
        incr checked
        if {$x > $::env(PASS_STAGE_WIDTH)} {
            lappend wrong $name
        }
    } elseif {[string match u_spine.u_pt_east.* $name]} {
        incr checked
        if {$x < $die_width - $::env(PASS_STAGE_WIDTH)} {
            lappend wrong $name
        }
    }
}
result regions [expr {$checked > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] of $checked cells outside their region, such as [lindex $wrong 0]" : "$checked FIFO and pass-through cells in their regions"}]

# Check the utilization of the rows, which hold the spine and the channels
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_WELLTAP} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
result utilization [expr {$utilization <= $::env(MAX_ROW_UTILIZATION)}] \
    [format "%d cells and taps, %.0f um2 in %.0f um2 of rows, %.1f%% of at most %s%%" \
        $cells $cell_area $row_area $utilization $::env(MAX_ROW_UTILIZATION)]

# Check the spine's chains against the scan targets
set chain_file $::env(BUILD_DIR)/scan_chains.txt
set chains 0
set wrong {}
if {[file exists $chain_file]} {
    set channel [open $chain_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+) (\S+)$} $line -> number length clock]} {
            incr chains
            set ring [expr {$number >= $::env(SCAN_RING_FIRST)}]
            set want_clock [expr {$ring ? $::env(RING_CLOCK_PORT) : $::env(CLOCK_PORT)}]
            if {$length > $::env(SCAN_MAX_LENGTH) || $clock ne $want_clock || $number < $::env(SCAN_CORE_FIRST)} {
                lappend wrong "chain $number ($length flops on $clock)"
            }
        }
    }
    close $channel
}
set want_chains [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_RING_CHAINS)}]
result scan_chains [expr {$chains == $want_chains && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "$chains spine chains of at most $::env(SCAN_MAX_LENGTH) flops, one clock each"}]

# Check that every scan input sits near the flop that drives it, through
# any buffers that repair put on the way, so that no scan input hangs at
# the far end of a functional net
proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set hops 0
set long_hops 0
set longest {0 ""}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$scan_in getNet]]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential]} {
        continue
    }
    lassign [centre $inst] x y
    lassign [centre $driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    incr hops
    if {$distance > $::env(SCAN_HOP_LIMIT)} {
        incr long_hops
    }
    if {$distance > [lindex $longest 0]} {
        set longest [list $distance [$inst getName]]
    }
}
result scan_hops [expr {$hops > 0 && $long_hops == 0}] \
    [format "%d of %d scan hops between flops over %s um, the longest %.1f um into %s" \
        $long_hops $hops $::env(SCAN_HOP_LIMIT) {*}$longest]

puts "flow: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
