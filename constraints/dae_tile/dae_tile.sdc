# dae_tile constraints

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# Sign-off names the mode. Synthesis and the layout flow run with none, and
# then time scan_en as a free input, so that shift paths get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture}} {
    error "dae_tile.sdc: no mode $mode"
}

# Timing views are written without the port drivers, or every arc of the
# view would carry the driver's delay into the top.
set port_drivers 1
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS)} {
    set port_drivers 0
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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en at 1 in shift, so that only the chains are timed at 100 MHz.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Hold scan_en at 0 in func and capture, so that the scan multiplexers pass
# functional data only and the chains are not timed at 1 GHz.
if {$mode in {func capture}} {
    set_case_analysis 0 [get_ports scan_en]
}

#
# Port loads and drivers
#

# Each tile pin sees up to 120 um of top-level wire on M4 to M7 at about
# 0.19 fF/um (23 fF) and one flop or buffer pin, so 24 fF is taken as load.
set_load 24 [all_outputs]

# Keep the slew at each output pin within what the output budget below
# takes for the outside flop's setup time.
set_max_transition 80 [all_outputs]

if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

#
# Port budgets
#

# Every tile port is registered at both ends with only wire between. At SS
# an outside flop (DFFHQNx1) reaches its output in 65 ps and a BUFx4 drives
# the 23 fF of wire in 78 ps, the wire adds about 30 ps of RC and 5% of OCV
# is laid on top: 180 ps before the mean clock arrival at the tile's
# registers. The earliest arrival at FF is the outside flop alone (31 ps),
# taken as 40 ps with a few ps of wire.
set input_max 180
set input_min 40

# On the way out, 30 ps of wire and the outside flop's setup time at SS
# (about 35 ps at the wire's slew) leave 70 ps. The wire's own delay covers
# the outside flop's hold time, so the early budget is 0.
set output_max 70
set output_min 0

set outside [at_mean_arrival clk]

# request
set request_in [get_ports req_credit]
set request_out [get_ports {req_valid req_flit[*]}]

# response channels 0 to 3
set response_in [get_ports {rsp0_valid rsp0_flit[*] rsp1_valid rsp1_flit[*] rsp2_valid rsp2_flit[*] rsp3_valid rsp3_flit[*]}]

# chunks and configuration
set chunk_in [get_ports {chunk_valid chunk_none chunk_index[*]}]
set chunk_out [get_ports {chunk_req chunk_done}]
set config_in [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set status_out [get_ports {drop_count[*]}]

# reset and scan
set reset_in [get_ports rst_n]
set scan_ins [get_ports {scan_en scan_in[*]}]
set scan_outs [get_ports {scan_out[*]}]

set tile_inputs [concat $request_in $response_in $chunk_in $config_in $reset_in $scan_ins]
set tile_outputs [concat $request_out $chunk_out $status_out $scan_outs]

set_input_delay {*}$outside -max $input_max $tile_inputs
set_input_delay {*}$outside -min $input_min $tile_inputs
set_output_delay {*}$outside -max $output_max $tile_outputs
set_output_delay {*}$outside -min $output_min $tile_outputs
