# Cluster routing stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/views.tcl

flow_read_platform_corners
cluster_read_tile_corners
flow_open_stage 3_cts
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_dont_use
flow_set_wires

# Global routing, with a quarter of each layer's tracks held back. Signals
# stop at M7, and M8 and M9 carry the supply mesh alone.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(BUILD_DIR)/reports/4_route_congestion.rpt
estimate_parasitics -global_routing
flow_progress "route: global routing done"

# Repair on the routed estimate, then route the changed nets again
repair_timing -setup -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD_DIR)/reports/4_route_congestion_after_repair.rpt

set drc_report $::env(BUILD_DIR)/reports/4_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
flow_progress "route: detailed routing done"

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
flow_progress "route: $violations routing violations"
if {$violations > 0} {
    flow_fail "route: $violations routing violations remain, see $drc_report"
}

estimate_parasitics -global_routing
check_constraints 4_route
check_supplies 4_route
report_stage 4_route
flow_save_stage 4_route
