# Stage reports

proc report_cell_mix {} {
    set counts [dict create total 0 flops 0 clock_gates 0 taps 0 buffers 0 R 0 L 0 SL 0]
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq $::env(TAP_CELL)} {
            dict incr counts taps
            continue
        }
        if {[$master getType] ne "CORE"} {
            continue
        }
        dict incr counts total
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
        if {[string match ICG* $name]} {
            dict incr counts clock_gates
        } elseif {[$master isSequential]} {
            dict incr counts flops
        } elseif {[string match BUF* $name]} {
            dict incr counts buffers
        }
    }
    return $counts
}

proc report_utilization {} {
    set area 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_WELLTAP BLOCK}} {
            set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        }
    }
    set core [[flow_block] getCoreArea]
    set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
    return [expr {100.0 * $area / $core_area}]
}

# List start, end and slack of each path in a path report, worst first
proc report_worst_paths {stage paths_file worst_file} {
    set channel [open $paths_file]
    set text [read $channel]
    close $channel
    set rows {}
    foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
        if {[regexp {^\s*(\S+)} $block -> start]
            && [regexp {Endpoint:\s*(\S+)} $block -> end]
            && [regexp {(-?[0-9.]+)\s+slack} $block -> slack]} {
            lappend rows [list $slack $start $end]
        }
    }
    set channel [open $worst_file w]
    puts $channel "slack_ps\tstart\tend"
    foreach row $rows {
        puts $channel [join $row "\t"]
        lassign $row slack start end
        if {$slack < 0} {
            flow_progress "$stage: failing path $start -> $end, slack $slack ps"
        }
    }
    close $channel
}

# Print and keep the figures of a stage, and its worst paths for the RTL owners
proc report_stage {stage} {
    set reports $::env(BUILD_DIR)/reports
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set mix [report_cell_mix]
    set utilization [report_utilization]
    set slvt [expr {100.0 * [dict get $mix SL] / max(1, [dict get $mix total])}]

    set channel [open $reports/$stage.txt w]
    puts $channel "stage $stage"
    puts $channel [format "setup_wns_ps %.1f" $wns]
    puts $channel [format "setup_tns_ps %.1f" $tns]
    puts $channel [format "hold_wns_ps %.1f" $hold]
    puts $channel [format "utilization_pct %.2f" $utilization]
    dict for {key value} $mix {
        puts $channel "cells_$key $value"
    }
    puts $channel [format "slvt_pct %.1f" $slvt]
    close $channel

    report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_endpoints.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    report_tns > $reports/${stage}_tns.txt
    report_worst_paths $stage $reports/${stage}_paths.txt $reports/${stage}_worst.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

    flow_progress [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, utilization %.1f%%, %d cells (%d flops, %d clock gates, %d buffers), SLVT %.1f%%" \
        $stage $wns $tns $hold $utilization [dict get $mix total] [dict get $mix flops] [dict get $mix clock_gates] \
        [dict get $mix buffers] $slvt]
    if {$slvt >= $::env(SLVT_MAX_PCT)} {
        flow_fail "$stage: SLVT is $slvt% of the cells, over $::env(SLVT_MAX_PCT)%"
    }
}
