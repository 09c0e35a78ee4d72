# Cluster clock tree stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/views.tcl

flow_read_platform_corners
cluster_read_tile_corners
flow_open_stage 2_place
flow_read_constraints
flow_dont_use
flow_set_wires
estimate_parasitics -placement

source $::env(BLOCK_DIR)/clock.tcl
flow_progress "cts: trees built"

# Read the constraints again, so that the port budgets count from the mean
# arrival of the trees that now stand
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Compare each tile's clock pin with the mean arrival at the spine's
# registers, at the slow corner. The pin should lead by the tile's own
# insertion delay.
set mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
foreach tile [cluster_tiles] {
    set pin [get_pins [$tile getName]/$::env(CLOCK_PORT)]
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_progress [format "cts: %s clock pin at %.1f to %.1f ps, the spine's registers at %.1f ps on average" \
            [$tile getName] $early $late $mean]
    }
}
report_clock_latency -clocks [all_clocks] > $::env(BUILD_DIR)/reports/3_cts_latency.txt
report_clock_skew > $::env(BUILD_DIR)/reports/3_cts_skew.txt

# Repair setup at the slow corner and hold at both, the paths across the
# tile edges and the scan paths among them
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints 3_cts
check_supplies 3_cts
report_stage 3_cts
flow_save_stage 3_cts
