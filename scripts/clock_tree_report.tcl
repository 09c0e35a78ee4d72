# Clock tree report

source $::env(FLOW_COMMON)/setup.tcl

# Read the layout, timed at the slow corner
set stage 5_final
if {[info exists ::env(CLOCK_REPORT_STAGE)] && $::env(CLOCK_REPORT_STAGE) ne ""} {
    set stage $::env(CLOCK_REPORT_STAGE)
}
flow_read_platform
if {[info exists ::env(TILE_LEF)]} {
    source $::env(BLOCK_DIR)/views.tcl
    cluster_read_tile
}
flow_open_stage $stage
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_set_wires

# Take the extracted parasitics where the stage has them. An earlier stage
# is estimated from its placement, which reads about 10% low on the tree.
set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} elseif {$stage eq "5_final"} {
    flow_fail "clock report: $spef is missing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set block [flow_block]
set output $::env(BUILD_DIR)/reports/clock_tree_$stage.txt
set channel [open $output w]

proc say {text} {
    puts $::channel $text
    flow_progress "clock report: $text"
}

proc sta_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cell_kind {master} {
    set name [$master getName]
    if {[string match ICG* $name]} {
        return gate
    } elseif {[string match BUF* $name]} {
        return buffer
    } elseif {[string match INV* $name]} {
        return inverter
    }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    flow_fail "clock report: [$inst getName] drives no net"
}

# Total capacitance of a net, pins and wire, from the timer. Where the pin
# capacitance has a range, take its upper end.
proc net_capacitance {net} {
    with_output_to_variable text {report_net -digits 3 [string map {\\ ""} [$net getName]]}
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?\s} $text -> low - high]} {
        flow_fail "clock report: no capacitance for net [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Late and early rise arrival of a sink pin
proc arrival {name} {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        flow_fail "clock report: no arrival at $name"
    }
    return [list $early $late]
}

proc stats {values} {
    if {[llength $values] == 0} {
        return [list 0 0 0 0]
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values]]
}

# Walk one net of the tree. Each cell below it is recorded with its depth
# and the clock gate that it sits below ("" above every gate).
proc walk {net depth gate} {
    global tree_cells sinks nets
    lappend nets [list $net $gate]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {$kind eq "sink"} {
            lappend sinks [list $iterm [expr {$depth + 1}] $gate]
            continue
        }
        lappend tree_cells [list $inst $kind [expr {$depth + 1}] $gate]
        set below [expr {$kind eq "gate" ? $inst : $gate}]
        walk [output_net $inst] [expr {$depth + 1}] $below
    }
}

say "stage $stage, slow corner, parasitics $parasitics"
set clocks [all_clocks]
if {[llength $clocks] == 0} {
    flow_fail "clock report: the constraints define no clock"
}

foreach clock $clocks {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        flow_fail "clock report: $clock_name has [llength $sources] sources"
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        flow_fail "clock report: $clock_name has no port net"
    }
    set tree_cells {}
    set sinks {}
    set nets {}
    walk [$port getNet] 0 ""
    if {[llength $sinks] == 0} {
        flow_fail "clock report: $clock_name reaches no sink"
    }
    say ""
    say "clock $clock_name from port [$port getName]"

    # tree cells by master
    set masters [dict create]
    set above 0
    set below 0
    set gates {}
    foreach entry $tree_cells {
        lassign $entry inst kind depth gate
        if {$kind eq "gate"} {
            lappend gates $inst
        } else {
            dict incr masters [[$inst getMaster] getName]
            if {$gate eq ""} {
                incr above
            } else {
                incr below
            }
        }
    }
    set buffer_count [expr {$above + $below}]
    say "  tree buffers and inverters: $buffer_count ($above above the clock gates, $below below them)"
    foreach master [lsort [dict keys $masters]] {
        say [format "    %-22s %5d" $master [dict get $masters $master]]
    }
    say "  clock gates: [llength $gates]"

    # switched capacitance above and below the gates
    set capacitance_above 0.0
    set capacitance_below 0.0
    foreach entry $nets {
        lassign $entry net gate
        set capacitance [net_capacitance $net]
        if {$gate eq ""} {
            set capacitance_above [expr {$capacitance_above + $capacitance}]
        } else {
            set capacitance_below [expr {$capacitance_below + $capacitance}]
        }
    }
    say [format "  net capacitance: %.1f fF above the gates, %.1f fF below them, %d nets" \
        $capacitance_above $capacitance_below [llength $nets]]

    # levels and insertion delay at the sinks, registers and macros apart
    set groups [dict create]
    foreach entry $sinks {
        lassign $entry iterm depth gate
        set group [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
        lassign [arrival [sta_name $iterm]] early late
        dict lappend groups $group [list $depth $early $late $gate]
    }
    foreach group [lsort [dict keys $groups]] {
        set entries [dict get $groups $group]
        lassign [stats [lmap entry $entries {lindex $entry 0}]] least_level - most_level count
        lassign [stats [lmap entry $entries {lindex $entry 2}]] least mean most
        lassign [stats [lmap entry $entries {lindex $entry 1}]] early_least
        set gated [llength [lsearch -all -not -exact [lmap entry $entries {lindex $entry 3}] ""]]
        say [format "  %s sinks: %d (%d behind gates), levels %d to %d, late insertion %.1f / %.1f / %.1f ps (least, mean, most), skew %.1f ps, early least %.1f ps" \
            $group $count $gated $least_level $most_level $least $mean $most [expr {$most - $least}] $early_least]
    }

    # each gate with its sinks, its own tree and its place
    if {[llength $gates] > 0} {
        say [format "  %-58s %-14s %5s %4s %7s %8s %8s %8s" gate cell sinks bufs levels "spread" centroid input]
    }
    set gate_distances {}
    foreach gate $gates {
        set under {}
        foreach entry $tree_cells {
            if {[lindex $entry 3] eq $gate && [lindex $entry 1] ne "gate"} {
                lappend under [lindex $entry 2]
            }
        }
        set xs {}
        set ys {}
        set depths {}
        foreach entry $sinks {
            lassign $entry iterm depth owner
            if {$owner eq $gate} {
                lassign [centre [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
                lappend depths $depth
            }
        }
        lassign [centre $gate] gate_x gate_y
        set gate_depth [lindex [lsearch -inline -index 0 $tree_cells $gate] 2]
        if {[llength $xs] == 0} {
            say "  [$gate getName] clocks no sink"
            continue
        }
        lassign [stats $xs] x_least x_mean x_most count
        lassign [stats $ys] y_least y_mean y_most
        lassign [stats $depths] - - most_depth
        set distance [expr {abs($gate_x - $x_mean) + abs($gate_y - $y_mean)}]
        lappend gate_distances $distance

        # how far the gate's clock input comes from its driver
        set driver_distance 0.0
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] driver_x driver_y
                set driver_distance [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]
            }
        }
        say [format "  %-58s %-14s %5d %4d %3d-%-3d %8.1f %8.1f %8.1f" [$gate getName] \
            [string map {_ASAP7_75t_ _} [[$gate getMaster] getName]] $count [llength $under] \
            [expr {$gate_depth + 1}] $most_depth [expr {($x_most - $x_least) + ($y_most - $y_least)}] $distance $driver_distance]
    }
    if {[llength $gate_distances] > 0} {
        lassign [stats $gate_distances] least mean most
        say [format "  gate to sink centroid: %.1f / %.1f / %.1f um (least, mean, most)" $least $mean $most]
    }
}

# the timer's own skew report
with_output_to_variable skew {report_clock_skew}
puts $channel ""
puts $channel [string trim $skew]
close $channel
flow_progress "clock report: wrote $output"
