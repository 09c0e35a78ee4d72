# Routing stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl

# Open the clock tree stage at both corners
flow_read_platform_corners
flow_open_stage 3_cts
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_dont_use
flow_set_wires

# Keep the block's own wires on the given layers out of a band along its
# pin edge (south), so that the top can come down onto every pin there. One
# tile wire on M6 within 0.1 um of the edge left the top's router no clean
# way to the M5 pins beside it. The band is opened again after routing, so
# that the abstract shows it free.
set edge_keepouts {}
if {$::env(PIN_EDGE_KEEPOUT_LAYERS) ne ""} {
    set die [[flow_block] getDieArea]
    set depth [ord::microns_to_dbu $::env(PIN_EDGE_KEEPOUT_DEPTH)]
    foreach layer_name $::env(PIN_EDGE_KEEPOUT_LAYERS) {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        lappend edge_keepouts [odb::dbObstruction_create [flow_block] $layer \
            [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]]
    }
    flow_progress "route: kept $::env(PIN_EDGE_KEEPOUT_LAYERS) out of $::env(PIN_EDGE_KEEPOUT_DEPTH) um along the pin edge"
}

# Global routing, with a quarter of each layer's tracks held back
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

# Route, and count what the router leaves
set drc_report $::env(BUILD_DIR)/reports/4_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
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

# open the pin edge again
foreach keepout $edge_keepouts {
    odb::dbObstruction_destroy $keepout
}

# Check, report and save
estimate_parasitics -global_routing
check_constraints 4_route
check_supplies 4_route
report_stage 4_route
flow_save_stage 4_route
