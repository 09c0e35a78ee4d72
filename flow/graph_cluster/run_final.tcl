# Cluster final stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/views.tcl

flow_read_platform
cluster_read_tile
flow_open_stage $::env(FINAL_FROM_STAGE)
flow_dont_use

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies 5_final

# Save the layout before extraction, which drops the router's patches
flow_save_stage 5_final

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract, and time the final layout at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_final.spef
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/5_final.spef
report_stage 5_final
check_constraints 5_final
