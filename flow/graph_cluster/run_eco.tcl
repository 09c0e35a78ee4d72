# Cluster request-loop ECO

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/views.tcl

flow_read_platform_corners
cluster_read_tile_corners
read_db $::env(ECO_START_DIR)/4_route.odb
flow_progress "eco: read $::env(ECO_START_DIR)/4_route.odb"
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_dont_use
flow_set_wires

set block [flow_block]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

# Instances by name, and the stop points of a logic cone
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [$inst getName] $inst
}

proc eco_is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Combinational cells that a net reaches before any register
proc eco_fanout_cone {net} {
    set cone [dict create]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[eco_is_boundary $inst] || [dict exists $cone [$inst getName]]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cone
}

# Combinational cells that drive a set of input pins, back to the registers
proc eco_fanin_cone {iterms} {
    set cone [dict create]
    set nets {}
    foreach iterm $iterms {
        lappend nets [$iterm getNet]
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        set inst [eco_driver $current]
        if {$inst eq "" || [eco_is_boundary $inst] || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $cone
}

# Instances whose names begin with a prefix, given as the layout spells it
proc eco_find {prefix} {
    set found {}
    foreach name [dict keys $::instances] {
        if {[string first $prefix $name] == 0} {
            lappend found [dict get $::instances $name]
        }
    }
    return $found
}

# The allocator counts a request from the edge that writes it into the
# FIFO. Each waiting counter's next state read the FIFO's captured flag, one
# cycle after the write, so its cone now reads the tile's request valid pin
# instead. The flag's data input would bring the late core reset into the
# counter's path. Cells of the cone that also feed other logic are cloned
# for the counter.
set rewired_nets [dict create]
set added 0
set in_place 0

# Keep the global routes of every net, so that only the changed ones route again
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -start_incremental

set tiles [cluster_tiles]
for {set tile 0} {$tile < [llength $tiles]} {incr tile} {
    set captured [eco_find "u_spine.g_tile\\\[$tile\\\].u_req_fifo.captured"]
    if {[llength $captured] != 1} {
        flow_fail "eco: tile $tile has [llength $captured] captured flags"
    }
    set flag_output [$captured findITerm QN]
    set flag_net [$flag_output getNet]
    set request_net [[lindex $tiles $tile] findITerm req_valid]
    set request_net [$request_net getNet]

    # Find the cells between the flag and the counter's three bits
    set counter_inputs {}
    for {set bit [expr {3 * $tile}]} {$bit < 3 * $tile + 3} {incr bit} {
        set flop [eco_find "u_spine.u_allocator.waiting\\\[$bit\\\]"]
        if {[llength $flop] != 1} {
            flow_fail "eco: waiting bit $bit has [llength $flop] registers"
        }
        lappend counter_inputs [$flop findITerm D]
    }
    set fanout [eco_fanout_cone $flag_net]
    set fanin [eco_fanin_cone $counter_inputs]
    set between [dict create]
    dict for {name inst} $fanin {
        if {[dict exists $fanout $name]} {
            dict set between $name $inst
        }
    }
    if {[dict size $between] == 0} {
        flow_fail "eco: no cell of tile $tile's waiting counter reads its captured flag"
    }

    # Invert the request, since the flag's flop gives only QN
    set inverter_name "eco_request_inverter_$tile"
    set inverter [odb::dbInst_create $block $inverter_master $inverter_name]
    set request_low [odb::dbNet_create $block "eco_request_low_$tile"]
    [$inverter findITerm A] connect $request_net
    [$inverter findITerm Y] connect $request_low
    set location [$captured getLocation]
    $inverter setLocation [lindex $location 0] [lindex $location 1]
    $inverter setPlacementStatus PLACED
    dict set rewired_nets [$request_net getName] $request_net
    incr added

    # A cell between that also feeds other logic, or feeds such a cell, keeps
    # its old function for them and gets a clone for the counter. The others
    # serve the counter alone and change in place, so no cell is removed.
    set counter_names [lmap input $counter_inputs {[$input getInst] getName}]
    set shared [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $between {
            if {[dict exists $shared $name]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set net [$output getNet]
                if {[llength [$net getBTerms]] > 0} {
                    dict set shared $name $inst
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [[$iterm getInst] getName]
                    if {[dict exists $shared $load] || \
                            (![dict exists $between $load] && $load ni $counter_names)} {
                        dict set shared $name $inst
                    }
                }
            }
            if {[dict exists $shared $name]} {
                set changed 1
            }
        }
    }

    # Clone the shared cells, each beside its original
    set clone_net [dict create]
    dict for {name inst} $shared {
        set clone [odb::dbInst_create $block [$inst getMaster] "eco_${name}_tile$tile"]
        set location [$inst getLocation]
        $clone setLocation [lindex $location 0] [lindex $location 1]
        $clone setOrient [$inst getOrient]
        $clone setPlacementStatus PLACED
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set pin [[$output getMTerm] getName]
                set net [odb::dbNet_create $block "eco_net_${name}_${pin}_tile$tile"]
                [$clone findITerm $pin] connect $net
                dict set clone_net [[$output getNet] getName] $net
            }
        }
        incr added
    }

    # Connect the clones and the cells that change in place
    dict for {name inst} $between {
        if {[dict exists $shared $name]} {
            set target [$block findInst "eco_${name}_tile$tile"]
        } else {
            set target $inst
            incr in_place
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set old_net [$input getNet]
            set net $old_net
            if {$old_net eq $flag_net} {
                set net $request_low
            } elseif {[dict exists $clone_net [$old_net getName]]} {
                set net [dict get $clone_net [$old_net getName]]
            }
            set pin [$target findITerm [[$input getMTerm] getName]]
            if {$target ne $inst || $net ne $old_net} {
                $pin disconnect
                $pin connect $net
                dict set rewired_nets [$old_net getName] $old_net
            }
        }
    }

    # Move the counter's inputs to the clones
    foreach input $counter_inputs {
        set net [$input getNet]
        if {[dict exists $clone_net [$net getName]]} {
            $input disconnect
            $input connect [dict get $clone_net [$net getName]]
            dict set rewired_nets [$net getName] $net
        }
    }
    flow_progress "eco: tile $tile: [dict size $between] cells between its captured flag and its waiting counter,\
        [dict size $shared] of them cloned"
}
flow_progress "eco: $added cells added, $in_place changed in place, none removed"
global_connect

# Legalize the new cells alone, with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the new nets and those whose pins changed
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rewired_nets [$net getName] $net
            }
        }
    }
}
dict for {name net} $rewired_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
flow_progress "eco: [dict size $rewired_nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/4_route_congestion.rpt

set drc_report $::env(BUILD_DIR)/reports/4_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
flow_progress "eco: detailed routing done"

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
flow_progress "eco: $violations routing violations"
if {$violations > 0} {
    flow_fail "eco: $violations routing violations remain, see $drc_report"
}

estimate_parasitics -global_routing
check_constraints 4_route
check_supplies 4_route
report_stage 4_route
flow_save_stage 4_route
