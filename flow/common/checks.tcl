# Flow checks

# Fail on any endpoint without a timing check, register without a clock,
# port without a delay, or combinational loop.
proc check_constraints {stage} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -no_output_delay -loops -multiple_clock -generated_clocks
    }
    set report $::env(BUILD_DIR)/reports/${stage}_check_setup.txt
    set channel [open $report w]
    puts $channel $text
    close $channel
    if {[string trim $text] ne ""} {
        puts $text
        flow_fail "$stage: check_setup found unconstrained or unclocked timing, see $report"
    }
    flow_progress "$stage: every endpoint is constrained"
}

# Fail on any supply pin without a net, and on any supply net that the
# grid does not reach. Cells that are not yet legal count only by their nets.
proc check_supplies {stage {unplaced 0}} {
    set open 0
    set example ""
    foreach inst [[flow_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                incr open
                set example "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$open > 0} {
        flow_fail "$stage: $open supply pins are unconnected, such as $example"
    }

    foreach net {VDD VSS} {
        set options [list -net $net -error_file $::env(BUILD_DIR)/reports/${stage}_grid_$net.txt]
        if {$unplaced} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            flow_fail "$stage: the grid of $net is not connected: $message"
        }
    }
    flow_progress "$stage: every supply pin is connected and the grid passes"
}
