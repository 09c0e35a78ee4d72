# Leakage recovery stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl

# Open the routed layout at both corners, and the tile views at the cluster
flow_read_platform_corners
if {[file exists $::env(BLOCK_DIR)/views.tcl]} {
    source $::env(BLOCK_DIR)/views.tcl
    cluster_read_tile_corners
}
flow_open_stage 4_route
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_dont_use

# Time the routed wires as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/reports/4_leakage.spef
write_spef $spef
read_spef $spef
file delete $spef

set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_floor $::env(LEAKAGE_HOLD_FLOOR)
set batch_size $::env(LEAKAGE_BATCH)
if {![string is double -strict $setup_margin] || $setup_margin < 0
    || ![string is double -strict $hold_floor] || $hold_floor < 0
    || ![string is integer -strict $batch_size] || $batch_size < 1} {
    flow_fail "leakage: the setup margin ($setup_margin) and hold floor ($hold_floor) must be at least 0 ps,\
 and the batch ($batch_size) a whole number of cells"
}
# Speed up the paths under the margin by threshold swaps of the same
# footprint, which leave the wires as they are. Routing costs some port
# paths of the cluster 20 ps that the router's estimate had kept, after hold
# repair had padded them on that estimate.
if {$::env(LEAKAGE_SETUP_REPAIR)} {
    set repair_setup [sta::worst_slack -max]
    set repair_hold [sta::worst_slack -min]
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
    flow_progress [format "leakage: threshold repair of setup took %.1f ps to %.1f ps, hold %.1f ps to %.1f ps" \
        $repair_setup [sta::worst_slack -max] $repair_hold [sta::worst_slack -min]]
    if {[sta::worst_slack -min] < min($repair_hold, $hold_floor) - 0.1} {
        flow_fail [format "leakage: the threshold repair took hold from %.1f to %.1f ps" $repair_hold [sta::worst_slack -min]]
    }
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
flow_progress [format "leakage: before, setup %.1f ps, hold %.1f ps, margin %s ps, hold floor %s ps" \
    $start_setup $start_hold $setup_margin $hold_floor]

# Pins of every register and clock gate below a pin of the clock tree
proc clock_sink_pins {driver} {
    set pins {}
    set pending [list $driver]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set outputs [get_pins -of_objects [$load instance] -filter "direction == output"]
            lappend pins {*}[get_pins -of_objects [$load instance]]
            foreach output $outputs {
                if {[llength [get_property $output clocks]]} { lappend pending $output }
            }
        }
    }
    return $pins
}

# Clock pins that a cell drives: loads that carry a clock, and clock pins
# of registers and clock gates whatever reaches them
proc clock_loads {inst} {
    set loads {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[llength [get_property $load clocks]] || [get_property $load is_clock]
                || [get_property $load is_register_clock]} {
                lappend loads [get_full_name $load]
            }
        }
    }
    return $loads
}

# Worst setup and hold slack of the paths through a cell, the drivers of
# its inputs and the cells that it drives. A driver sees another load for
# every path through it, and the timer carries the worst input slew of a
# cell to its output, so a slower side input reaches the paths of its loads.
proc cell_slacks {inst} {
    set setup 1e30
    set hold 1e30
    set pins [get_pins -of_objects $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
        }
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
        }
        lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend pins {*}[clock_sink_pins $driver]
        }
    }
    foreach pin $pins {
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {$pin_setup ne "" && $pin_setup < $setup} { set setup $pin_setup }
        if {$pin_hold ne "" && $pin_hold < $hold} { set hold $pin_hold }
    }
    return [list $setup $hold]
}

# List the cells that may move to the highest threshold. Every cell of the
# clock network keeps the threshold that the tree was built with, clock
# gates included, because the tree's skew would move with it and by a
# different amount at each corner. A flop of another threshold moves the
# clock of every register below the tree cell that drives it, so their
# paths count for it as well.
set candidates {}
set skipped [dict create clock 0 clock_gate 0 touched 0 tight 0 no_twin 0]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
        continue
    }
    set twin ${stem}R
    set db_inst [[flow_block] findInst $name]
    if {[$db_inst isDoNotTouch]} {
        dict incr skipped touched
        continue
    }
    if {[llength [clock_loads $inst]]} {
        dict incr skipped clock
        if {[string match ICG* $master]} { dict incr skipped clock_gate }
        continue
    }
    set twin_master [[ord::get_db] findMaster $twin]
    set old_master [$db_inst getMaster]
    if {$twin_master eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0
        || [$twin_master getWidth] != [$old_master getWidth] || [$twin_master getHeight] != [$old_master getHeight]} {
        dict incr skipped no_twin
        continue
    }
    lassign [cell_slacks $inst] setup hold
    if {$setup < $setup_margin} {
        dict incr skipped tight
        continue
    }
    lappend candidates [list $setup $name $master $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
flow_progress "leakage: [llength $candidates] cells of L or SL with setup slack above $setup_margin ps; left out\
 [dict get $skipped clock] clock network cells ([dict get $skipped clock_gate] clock gates), [dict get $skipped touched] fixed cells, [dict get $skipped tight] cells below\
 the margin, [dict get $skipped no_twin] cells without an R twin of the same size"

# Swap a batch at a time, most slack first, and put back every cell whose
# paths then fall below the margin or the hold floor. Putting one back can
# only speed the paths of the others, so the loop ends.
proc swap_batches {candidates batch_size setup_margin hold_floor} {
    set swapped {}
    set returned {}
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
        set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
        foreach candidate $batch {
            lassign $candidate slack name master twin
            replace_cell [get_cells $name] $twin
        }
        set kept $batch
        while {1} {
            set failing {}
            set passing {}
            foreach candidate $kept {
                lassign $candidate slack name master twin
                lassign [cell_slacks [get_cells $name]] setup hold
                if {$setup < $setup_margin || $hold < $hold_floor} {
                    lappend failing $candidate
                } else {
                    lappend passing $candidate
                }
            }
            if {[llength $failing] == 0} {
                break
            }
            foreach candidate $failing {
                lassign $candidate slack name master twin
                replace_cell [get_cells $name] $master
            }
            lappend returned {*}$failing
            set kept $passing
        }
        lappend swapped {*}$kept
    }
    return [list $swapped $returned]
}

lassign [swap_batches $candidates $batch_size $setup_margin $hold_floor] swapped returned
flow_progress "leakage: [llength $swapped] cells moved to R in batches of $batch_size, [llength $returned] put back"

# Try the SL cells that did not fit at R at L, which still leaks several
# times less than SL
set second {}
foreach candidate $returned {
    lassign $candidate slack name master twin
    if {![regexp {^(.+_ASAP7_75t_)SL$} $master -> stem]} {
        continue
    }
    set low_master [[ord::get_db] findMaster ${stem}L]
    set old_master [[ord::get_db] findMaster $master]
    if {$low_master ne "NULL" && [llength [get_lib_cells -quiet */${stem}L]]
        && [$low_master getWidth] == [$old_master getWidth] && [$low_master getHeight] == [$old_master getHeight]} {
        lappend second [list $slack $name $master ${stem}L]
    }
}
lassign [swap_batches $second $batch_size $setup_margin $hold_floor] lowered returned
flow_progress "leakage: [llength $lowered] of [llength $second] SL cells moved to L instead"
lappend swapped {*}$lowered

# Fail on any moved cell that drives a clock pin
set clock_moves 0
foreach candidate $swapped {
    lassign $candidate slack name master twin
    set loads [clock_loads [get_cells $name]]
    if {[llength $loads]} {
        incr clock_moves
        flow_progress "leakage: $name ($master to $twin) drives the clock pins [lrange $loads 0 2]"
    }
}
if {$clock_moves} {
    flow_fail "leakage: $clock_moves moved cells drive a clock pin, and the clock network must keep its threshold"
}
flow_progress "leakage: no moved cell drives a clock pin"

# Check every moved cell and the whole block once more
set report $::env(BUILD_DIR)/reports/4_leakage_cells.txt
set channel [open $report w]
puts $channel "cell\tfrom\tto\tsetup_ps\thold_ps"
set counts [dict create L>R 0 SL>R 0 SL>L 0]
foreach candidate $swapped {
    lassign $candidate slack name master twin
    lassign [cell_slacks [get_cells $name]] setup hold
    if {$setup < $setup_margin || $hold < $hold_floor} {
        flow_fail [format "leakage: %s ends with setup %.1f ps and hold %.1f ps" $name $setup $hold]
    }
    regexp {_(L|SL)$} $master -> from
    regexp {_(R|L)$} $twin -> to
    dict incr counts $from>$to
    puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f" $name $master $twin $setup $hold]
}
close $channel
set end_setup [sta::worst_slack -max]
set end_hold [sta::worst_slack -min]
flow_progress [format "leakage: moved %d cells (%d from L to R, %d from SL to R, %d from SL to L), setup %.1f ps, hold %.1f ps, list in %s" \
    [llength $swapped] [dict get $counts L>R] [dict get $counts SL>R] [dict get $counts SL>L] $end_setup $end_hold $report]

# The moves must not cost the block's worst paths, which run through no moved cell
set worst $::env(BUILD_DIR)/reports/4_leakage_worst.txt
report_checks -path_delay min_max -fields {slew cap fanout} -digits 1 > $worst
if {$end_setup < min($start_setup, $setup_margin) - 0.1} {
    flow_fail [format "leakage: setup fell from %.1f to %.1f ps, see %s" $start_setup $end_setup $worst]
}
if {$end_hold < min($start_hold, $hold_floor) - 0.1} {
    flow_fail [format "leakage: hold fell from %.1f to %.1f ps, see %s" $start_hold $end_hold $worst]
}

# Check, report and save
check_constraints 4_leakage
check_supplies 4_leakage
report_stage 4_leakage
flow_save_stage 4_leakage
