# Setup slack at one stage

source $::env(FLOW_COMMON)/setup.tcl

# Read the stage in the functional mode at the slow corner, clocks propagated
set stage 3_cts
if {[info exists ::env(TRIAL_STAGE)] && $::env(TRIAL_STAGE) ne ""} {
    set stage $::env(TRIAL_STAGE)
}
set ::env(SIGNOFF_MODE) func
flow_read_platform
if {[info exists ::env(TILE_LEF)]} {
    source $::env(BLOCK_DIR)/views.tcl
    cluster_read_tile
}
flow_open_stage $stage
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_set_wires

# Take the stage's extracted parasitics, or estimate them from the placement
set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    flow_progress "trial: parasitics from $spef"
} else {
    estimate_parasitics -placement
    flow_progress "trial: parasitics estimated from the placement"
}

# Write every endpoint's worst setup slack, then the worst paths in full
set out $::env(BUILD_DIR)/trial/$stage
file mkdir $out
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1 > $out/endpoints.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {input_pin} -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1 > $out/hold_endpoints.txt
flow_progress "trial: wrote $out/endpoints.txt, paths.txt and hold_endpoints.txt"
