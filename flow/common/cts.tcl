# Clock tree stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl

# Open the placement at both corners
flow_read_platform_corners
flow_open_stage 2_place
flow_read_constraints
flow_dont_use
flow_set_wires
estimate_parasitics -placement

# Build the tree
source $::env(BLOCK_DIR)/clock.tcl
flow_progress "cts: tree built"

# Read the constraints again, so that the port budgets count from the mean
# arrival of the tree that now stands
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both, the scan paths among them
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check, report and save
check_constraints 3_cts
check_supplies 3_cts
report_stage 3_cts
flow_save_stage 3_cts
