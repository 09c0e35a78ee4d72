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
# Each domain's flops are cut into columns of equal count, and each chain
# climbs the left half of its column and comes down the right half, as in
# the tile. Columns go to the chains in the order of their scan inputs
# along the south edge.
proc cluster_stitch_domain {domain flops first chains max_length channel} {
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
    for {set rank 0} {$rank < $chains} {incr rank} {
        set chain [lindex $ports $rank 1]
        set column [lrange $flops [expr {$rank * $length}] [expr {min(($rank + 1) * $length, $total) - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
        set order [concat $up $down]

        # A chain must not end on a synchronizer's first stage, whose output
        # the crossing check takes for a metastable net
        if {[string match *sync_stage1* [[lindex $order end 2] getName]] && [llength $order] > 1} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        }

        # The spine's scan inputs drive nothing in the netlist, so their
        # ports may have no net yet
        set input [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$::env(SCAN_IN)_$chain"]
            $input connect $previous
        }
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
        set output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
        $output disconnect
        $output connect $previous

        puts $channel "chain $chain $::env(SCAN_IN)\[$chain\] $::env(SCAN_OUT)\[$chain\] [llength $order] $domain"
        foreach entry $order {
            puts $channel "  [[lindex $entry 2] getName]"
        }
    }
    flow_progress "scan: stitched $total $domain flops into $chains chains of at most $length"
}

proc cluster_stitch_chains {chain_file} {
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
        $::env(SCAN_CORE_FIRST) $::env(SCAN_CORE_CHAINS) $::env(SCAN_MAX_LENGTH) $channel
    cluster_stitch_domain $::env(RING_CLOCK_PORT) [dict get $domains $::env(RING_CLOCK_PORT)] \
        $::env(SCAN_RING_FIRST) $::env(SCAN_RING_CHAINS) $::env(SCAN_MAX_LENGTH) $channel
    close $channel

    set removed [scan_remove_dead_drivers]
    flow_progress "scan: removed $removed tie cells and buffers that drove the scan outputs"
}
