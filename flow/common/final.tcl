# Final stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl

# Open the routed layout, or its leakage recovery
flow_read_platform
flow_open_stage $::env(FINAL_FROM_STAGE)
flow_dont_use

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies 5_final

# Save the layout before extraction, which drops the router's patches
flow_save_stage 5_final
write_abstract_lef $::env(BUILD_DIR)/5_final.lef

# Extract and time the final layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_final.spef
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/5_final.spef
write_sdc $::env(BUILD_DIR)/5_final.sdc
check_constraints 5_final
report_stage 5_final
