# Scan insertion

# The scan twin of a plain ASAP7 flop, or "" for a cell that has none.
# DFFHQNx1 to x3 and SDFHx1 to x3 share CLK, D and QN, so the swap keeps
# the polarity of every register.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return ""
}

proc scan_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Swap every plain flop for its scan twin, keeping its name and nets, and
# drive each scan enable from the scan enable port
proc scan_swap_flops {enable_port} {
    set block [flow_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} {
            continue
        }
        set twin_name [scan_twin [$master getName]]
        if {$twin_name eq ""} {
            if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
                lappend plain "[$inst getName] ([$master getName])"
            }
            continue
        }
        set twin [[ord::get_db] findMaster $twin_name]
        set name [$inst getName]
        set copy [odb::dbInst_create $block $twin "${name}_scan_twin"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        [$copy findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $copy rename $name
        incr swapped
    }
    if {[llength $plain] > 0} {
        flow_fail "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
    }
    flow_progress "scan: swapped $swapped flops for their scan twins"
    return $swapped
}

# The port that clocks a pin, traced back through clock gates and buffers
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove the cells that only drove the scan outputs while they were tied
proc scan_remove_dead_drivers {} {
    set block [flow_block]
    set removed 1
    set count 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set outputs 0
            set read 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                    set read 1
                }
            }
            if {$outputs > 0 && !$read && ![[$inst getMaster] isSequential]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr count
                set removed 1
            }
        }
    }
    return $count
}

# Stitch the scan flops into chains by location. The flops are cut into as
# many columns of equal count as there are chains. Each chain climbs the
# left half of its column and comes down the right half, so that both of
# its ends lie at the pin edge, and the columns are given to the chains in
# the order of their scan input pins along the edge.
proc scan_stitch_chains {chains max_length in_port out_port chain_file} {
    set block [flow_block]

    # collect the flops with their places
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_is_flop $inst]} {
            lassign [scan_centre $inst] x y
            lappend flops [list $x $y $inst]
        }
    }
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        flow_fail "scan: $total flops need chains of $length, over the limit of $max_length"
    }

    # order the chains by the place of their scan input pins
    set ports {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "${in_port}\[$chain\]"]
        if {$bterm eq "NULL"} {
            flow_fail "scan: no port ${in_port}\[$chain\]"
        }
        set box [$bterm getBBox]
        lappend ports [list [$box xMin] $chain]
    }
    set ports [lsort -integer -index 0 $ports]

    # cut the flops into columns and order each one
    set flops [lsort -integer -index 0 $flops]
    set channel [open $chain_file w]
    puts $channel "# Scan chains of [$block getName]. Each flop's SI takes the QN of the flop before it, so every stage inverts the shifted value."
    puts $channel "# chain NUMBER SCAN_IN SCAN_OUT LENGTH CLOCK, then one flop a line from scan input to scan output"
    set clocks_seen {}
    for {set rank 0} {$rank < $chains} {incr rank} {
        set chain [lindex $ports $rank 1]
        set column [lrange $flops [expr {$rank * $length}] [expr {min(($rank + 1) * $length, $total) - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
        set order [concat $up $down]

        # connect scan input, each flop to the next, and the scan output
        set previous [[$block findBTerm "${in_port}\[$chain\]"] getNet]
        set clocks {}
        foreach entry $order {
            set inst [lindex $entry 2]
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL"} {
                $scan_in disconnect
            }
            $scan_in connect $previous
            set output_pin [$inst findITerm QN]
            if {[$output_pin getNet] eq "NULL"} {
                $output_pin connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
            }
            set previous [$output_pin getNet]
            set root [scan_clock_root [$inst findITerm CLK]]
            if {$root ni $clocks} {
                lappend clocks $root
            }
        }
        set output [$block findBTerm "${out_port}\[$chain\]"]
        $output disconnect
        $output connect $previous

        puts $channel "chain $chain ${in_port}\[$chain\] ${out_port}\[$chain\] [llength $order] [join $clocks ,]"
        foreach entry $order {
            puts $channel "  [[lindex $entry 2] getName]"
        }
        if {[llength $clocks] != 1} {
            close $channel
            flow_fail "scan: chain $chain mixes the clock domains $clocks"
        }
    }
    close $channel
    set removed [scan_remove_dead_drivers]
    flow_progress "scan: stitched $total flops into $chains chains of at most $length, removed $removed tie cells and buffers"
}

# Report the buffer tree of the scan enable: the pins that the port drives
# and the deepest chain of buffers down to a scan flop
proc scan_enable_tree {enable_port} {
    set block [flow_block]
    set front [list [[$block findBTerm $enable_port] getNet]]
    set direct [llength [[lindex $front 0] getITerms]]
    set buffers 0
    set depth 0
    set sinks 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [string match ICG* [$master getName]]} {
                    incr sinks
                } elseif {[string match BUF* [$master getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set front $next
    }
    flow_progress "scan: $enable_port reaches $sinks scan flops and clock gates through $buffers buffers, $depth deep; the port drives $direct pins"
}
