# Cluster global placement stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/views.tcl
source $::env(BLOCK_DIR)/report.tcl
source $::env(BLOCK_DIR)/scan.tcl

flow_read_platform
cluster_read_tile
flow_open_stage 1_floorplan
flow_read_constraints
flow_dont_use
flow_set_wires

# Place once without timing, only to find where the flops sit
global_placement -density $::env(PLACE_DENSITY) -skip_io
flow_progress "place: first placement done"

cluster_stitch_chains $::env(BUILD_DIR)/scan_chains.txt

# Put a buffer on every port, so that no port meets logic straight
buffer_ports

# Place again with timing, without the chains, so that no scan input pulls
# a cell from where its logic wants it, and keep none of the placer's
# buffering so that this netlist stays the one that the equivalence check
# is held to
cluster_unstitch_chains
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
flow_progress "place: timing-driven placement done"

# Stitch the chains again in the order of this placement
cluster_stitch_chains $::env(BUILD_DIR)/scan_chains.txt 1
estimate_parasitics -placement

check_constraints 2_1_global
check_supplies 2_1_global 1
flow_save_stage 2_1_global

# Time the placement as it will stand once slew, load and fanout are repaired
repair_design
estimate_parasitics -placement
report_stage 2_1_global
cluster_report_clocks 2_1_global
