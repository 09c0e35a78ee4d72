# graph_cluster constraints

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# Sign-off names the mode. Synthesis and the layout flow run with none, and
# then leave test_mode and scan_en free, so that the shift paths and the
# reset bypass get hold repair at the functional periods.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture}} {
    error "graph_cluster.sdc: no mode $mode, only func, shift and capture"
}

#
# clk
#

# The speed grade's period, the one place that sets it for this level. The
# design description and the activity runs read it from this line.
set clk_period 909
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

#
# ring_clk
#

set ring_period 800
if {$mode eq "shift"} {
    set ring_period 10000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

#
# Modes
#

# Hold test_mode and scan_en at the values of each mode, so that only the
# paths of that mode are timed at its periods.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# In the flow's own mode every clocked input arrives 15 ps before its
# budget's earliest time. The port registers clock well after the mean
# arrival, and the extracted wires read a few ps faster than the routes'
# estimate, so this keeps a margin of hold at the ports alone.
set hold_reserve 0
if {$mode eq "flow"} {
    set hold_reserve 15
}

#
# Port drivers and loads
#

set_load 10 [all_outputs]

# Timing views are written without the port drivers, or every arc of the
# view would carry the driver's delay into the chip.
if {!([info exists ::env(CLUSTER_VIEWS)] && $::env(CLUSTER_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

#
# Memory channels (north, clk)
#

set core_outside [at_mean_arrival clk]

for {set channel 0} {$channel < 4} {incr channel} {
    set channel_in [get_ports [list mem${channel}_req_credit mem${channel}_rsp_valid mem${channel}_rsp_flit[*]]]
    set channel_out [get_ports [list mem${channel}_req_valid mem${channel}_req_flit[*] mem${channel}_rsp_credit]]
    set_input_delay {*}$core_outside -max 400 $channel_in
    set_input_delay {*}$core_outside -min [expr {-$hold_reserve}] $channel_in
    set_output_delay {*}$core_outside -max 400 $channel_out
    set_output_delay {*}$core_outside -min 0 $channel_out
}

#
# Pass-through bus (west in, east out, ring_clk)
#

set ring_outside [at_mean_arrival ring_clk]

set pass_in [get_ports {pt_in_valid pt_in_data[*]}]
set pass_out [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$ring_outside -max 440 $pass_in
set_input_delay {*}$ring_outside -min [expr {-$hold_reserve}] $pass_in
set_output_delay {*}$ring_outside -max 440 $pass_out
set_output_delay {*}$ring_outside -min 0 $pass_out

#
# Resets
#

# The reset ports are asynchronous to both clocks. Each one feeds its
# domain's two-flop synchronizer, and in test mode the bypass that hands
# reset to the tester. The zero input delay only gives the bound below a
# reference time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# Bound each reset's wire to one period of its clock, whatever the tree's
# latency, so that the synchronizer samples a clean edge and the bypass
# settles within a tester cycle. Hold does not apply to an asynchronous
# edge, which the synchronizer's first flop may sample on either side.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

#
# Test ports (south)
#

# The tester takes 40% of each period outside the cluster. Chains 140 and
# 141 hold ring_clk flops and every other chain clk flops. test_mode and
# scan_en reach both domains, so they get a delay on each clock.
set scan_ring_bits {140 141}
set scan_core_in {}
set scan_core_out {}
set scan_ring_in {}
set scan_ring_out {}
for {set bit 0} {$bit < 142} {incr bit} {
    if {$bit in $scan_ring_bits} {
        lappend scan_ring_in scan_in[$bit]
        lappend scan_ring_out scan_out[$bit]
    } else {
        lappend scan_core_in scan_in[$bit]
        lappend scan_core_out scan_out[$bit]
    }
}
set test_controls [get_ports {test_mode scan_en}]
set core_test_budget [expr {0.4 * $clk_period}]
set ring_test_budget [expr {0.4 * $ring_period}]

set_input_delay {*}$core_outside -max $core_test_budget [get_ports $scan_core_in]
set_input_delay {*}$core_outside -min [expr {-$hold_reserve}] [get_ports $scan_core_in]
set_output_delay {*}$core_outside -max $core_test_budget [get_ports $scan_core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_out]
set_input_delay {*}$ring_outside -max $ring_test_budget [get_ports $scan_ring_in]
set_input_delay {*}$ring_outside -min [expr {-$hold_reserve}] [get_ports $scan_ring_in]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports $scan_ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $scan_ring_out]

set_input_delay {*}$core_outside -max $core_test_budget $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$ring_outside -max $ring_test_budget -add_delay $test_controls
set_input_delay {*}$ring_outside -min 0 -add_delay $test_controls

# In the flow's own mode test_mode and scan_en are left free at the
# functional periods, but they only change while the clocks run at the
# shift period. Give their paths ten cycles for setup and keep hold on the
# launching edge, or repair would buffer their trees to reach a 1 GHz edge
# across the die.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from $test_controls
    set_multicycle_path -hold 9 -from $test_controls
}

# The ring_clk domain holds only the pass-through pipeline and its own reset
# synchronizer, and no data path runs between it and clk. Only the flow's own
# mode has paths from one clock to the other, from the delays that test_mode
# and scan_en carry on both. The clocks come from unrelated sources, so cut
# those. The sign-off modes hold both ports constant and have none to cut.
if {$mode eq "flow"} {
    set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]
}
