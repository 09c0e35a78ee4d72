# Spine scan chains

# Swap the spine's plain flops for their scan twins, keeping names and nets.
# The tiles are macros with timing arcs of their own, and keep their chains.
proc cluster_swap_flops {enable_port} {
    set block [flow_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set twin_name [scan_twin [$master getName]]
        if {$twin_name eq ""} {
            if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
                lappend plain "[$inst getName] ([$master getName])"
            }
            continue
        }
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] "[$inst getName]_scan_twin"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        [$copy findITerm SE] connect $enable
        set name [$inst getName]
        odb::dbInst_destroy $inst
        $copy rename $name
        incr swapped
    }
    if {[llength $plain] > 0} {
        flow_fail "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
    }
    flow_progress "scan: swapped $swapped spine flops for their scan twins"
}

# Stitch the spine's flops into chains by location, one set of chains for
# each clock domain, on the scan ports numbered from first. The tiles' own
# chains reach their scan ports through the RTL and are not touched here.
# Each domain's flops are cut into columns, and each chain snakes through
# stripes of its column, up the first and down the next, so that both of
# its ends lie at the pin edge. Columns go to the chains in the order of
# their scan inputs along the south edge.
#
# The first stitch, on the placement without timing, cuts columns of equal
# count and two stripes each, as in the tile. Stitched again on the timed
# placement, a column boundary moves to the widest gap in x within half the
# spare length of a chain, so that no chain spans the empty stretch between
# the pass-through stages, and the stripes are about 10 um wide.
proc cluster_stitch_domain {domain flops first chains max_length buffered channel} {
    set block [flow_block]
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        flow_fail "scan: $total $domain flops need chains of $length, over the limit of $max_length"
    }

    # order the chains by the place of their scan input pins
    set ports {}
    for {set chain $first} {$chain < $first + $chains} {incr chain} {
        set bterm [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
        if {$bterm eq "NULL"} {
            flow_fail "scan: no port $::env(SCAN_IN)\[$chain\]"
        }
        lappend ports [list [[$bterm getBBox] xMin] $chain]
    }
    set ports [lsort -integer -index 0 $ports]

    set flops [lsort -integer -index 0 $flops]
    set cuts [cluster_column_cuts $flops $chains $length $max_length $buffered]
    set stripe_width [expr {$buffered ? 10.0 * [$block getDbUnitsPerMicron] : 0}]
    for {set rank 0} {$rank < $chains} {incr rank} {
        set chain [lindex $ports $rank 1]
        set column [lrange $flops [lindex $cuts $rank] [expr {[lindex $cuts $rank+1] - 1}]]
        set order [cluster_column_order $column $stripe_width]

        # A chain must not end on a synchronizer's first stage, whose output
        # the crossing check takes for a metastable net
        if {[string match *sync_stage1* [[lindex $order end 2] getName]] && [llength $order] > 1} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        }

        # connect the chain's input, each flop to the next, and its output
        set tail [cluster_chain_tail $chain $buffered]
        set previous [cluster_chain_head $chain $buffered]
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
        }
        if {[$tail getNet] ne "NULL"} {
            $tail disconnect
        }
        $tail connect $previous

        puts $channel "chain $chain $::env(SCAN_IN)\[$chain\] $::env(SCAN_OUT)\[$chain\] [llength $order] $domain"
        foreach entry $order {
            puts $channel "  [[lindex $entry 2] getName]"
        }
    }
    flow_progress "scan: stitched $total $domain flops into $chains chains of at most $length"
}

# Ranks in the x order at which the columns start, and the total at the end
proc cluster_column_cuts {flops chains length max_length at_gaps} {
    set total [llength $flops]
    set window [expr {$at_gaps ? ($max_length - $length) / 2 : 0}]
    set cuts {0}
    for {set boundary 1} {$boundary < $chains} {incr boundary} {
        set ideal [expr {min($boundary * $length, $total)}]
        set best $ideal
        set widest -1
        for {set cut [expr {max($ideal - $window, [lindex $cuts end] + 1)}]} {$cut <= min($ideal + $window, $total - 1)} {incr cut} {
            set gap [expr {[lindex $flops $cut 0] - [lindex $flops $cut-1 0]}]
            if {$gap > $widest || ($gap == $widest && abs($cut - $ideal) < abs($best - $ideal))} {
                set best $cut
                set widest $gap
            }
        }
        lappend cuts $best
    }
    lappend cuts $total
    return $cuts
}

# A column's flops in chain order: through an even number of stripes of
# equal count, up the first and down the next. A width of 0 gives two.
proc cluster_column_order {column stripe_width} {
    set count [llength $column]
    set stripes 2
    if {$stripe_width > 0 && $count > 0} {
        set span [expr {[lindex $column end 0] - [lindex $column 0 0]}]
        set stripes [expr {2 * max(1, int(ceil($span / (2.0 * $stripe_width))))}]
        set stripes [expr {max(2, min($stripes, $count - $count % 2))}]
    }
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $column [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
        if {$stripe % 2 == 0} {
            lappend order {*}[lsort -integer -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        }
    }
    return $order
}

# The net that a chain's first scan input takes: the scan input port's own
# net, or the output of the port's buffer once the ports are buffered. The
# spine's scan inputs drive nothing in the netlist, so a port may have no
# net yet.
proc cluster_chain_head {chain buffered} {
    set block [flow_block]
    set input [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::env(SCAN_IN)_$chain"]
        $input connect $net
        return $net
    }
    if {!$buffered} {
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        flow_fail "scan: $::env(SCAN_IN)\[$chain\] has no port buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# The pin that takes a chain's last output: the scan output port, or the
# input of the port's buffer once the ports are buffered
proc cluster_chain_tail {chain buffered} {
    set output [[flow_block] findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    if {!$buffered} {
        return $output
    }
    set net [$output getNet]
    set drivers {}
    if {$net ne "NULL"} {
        set drivers [$net getITerms]
    }
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        flow_fail "scan: $::env(SCAN_OUT)\[$chain\] has no port buffer"
    }
    return [[[lindex $drivers 0] getInst] findITerm A]
}

# Take every spine scan input and scan output off its chain, so that a
# placement sees no chain until the flops are stitched again
proc cluster_unstitch_chains {} {
    set block [flow_block]
    foreach inst [$block getInsts] {
        if {[scan_is_flop $inst] && [[$inst findITerm SI] getNet] ne "NULL"} {
            [$inst findITerm SI] disconnect
        }
    }
    for {set chain $::env(SCAN_CORE_FIRST)} {$chain < $::env(SCAN_RING_FIRST) + $::env(SCAN_RING_CHAINS)} {incr chain} {
        set tail [cluster_chain_tail $chain 1]
        if {[$tail getNet] ne "NULL"} {
            $tail disconnect
        }
    }
    flow_progress "scan: took the spine's chains apart for placement"
}

# Stitch every spine chain, or stitch them again in the order of a later
# placement. Once the ports are buffered, each chain runs from its scan
# input's buffer to its scan output's buffer.
proc cluster_stitch_chains {chain_file {buffered 0}} {
    set domains [dict create $::env(CLOCK_PORT) {} $::env(RING_CLOCK_PORT) {}]
    foreach inst [[flow_block] getInsts] {
        if {![scan_is_flop $inst]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            flow_fail "scan: [$inst getName] is clocked from '$root', not from a clock port"
        }
        lassign [scan_centre $inst] x y
        dict lappend domains $root [list $x $y $inst]
    }

    set channel [open $chain_file w]
    puts $channel "# Scan chains of the spine. Each flop's SI takes the QN of the flop before it, so every stage inverts the shifted value."
    puts $channel "# chain NUMBER SCAN_IN SCAN_OUT LENGTH CLOCK, then one flop a line from scan input to scan output"
    cluster_stitch_domain $::env(CLOCK_PORT) [dict get $domains $::env(CLOCK_PORT)] \
        $::env(SCAN_CORE_FIRST) $::env(SCAN_CORE_CHAINS) $::env(SCAN_MAX_LENGTH) $buffered $channel
    cluster_stitch_domain $::env(RING_CLOCK_PORT) [dict get $domains $::env(RING_CLOCK_PORT)] \
        $::env(SCAN_RING_FIRST) $::env(SCAN_RING_CHAINS) $::env(SCAN_MAX_LENGTH) $buffered $channel
    close $channel

    if {!$buffered} {
        set removed [scan_remove_dead_drivers]
        flow_progress "scan: removed $removed tie cells and buffers that drove the scan outputs"
    }
}
