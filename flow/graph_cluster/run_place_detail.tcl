# Cluster detailed placement stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/views.tcl
source $::env(BLOCK_DIR)/report.tcl

flow_read_platform
cluster_read_tile
flow_open_stage 2_1_global
flow_read_constraints
flow_dont_use
flow_set_wires
estimate_parasitics -placement

# Repair slew, load and fanout, the scan enable's tree among them
repair_design
flow_progress "place: design repaired"

# Repair setup on the placement, so that the stage's slack is what the tree
# starts from
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constraints 2_place
check_supplies 2_place
report_stage 2_place
cluster_report_clocks 2_place
flow_save_stage 2_place
