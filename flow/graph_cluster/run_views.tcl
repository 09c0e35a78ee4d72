# Cluster abstract and timing view of one corner

source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/views.tcl

# Write one corner in each session. With several corners loaded, every
# view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
set tile_libraries [dict create slow TILE_SLOW_LIB typical TILE_TYPICAL_LIB fast TILE_FAST_LIB]

# read the corner's libraries, the tile's view of that corner and the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
read_liberty $::env([dict get $tile_libraries $corner])
flow_open_stage 5_final

# write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef $::env(BUILD_DIR)/5_final.lef
    flow_progress "views: wrote $::env(BUILD_DIR)/5_final.lef"
}

# The constraints come without port drivers here (CLUSTER_VIEWS), or every
# arc would carry the driver's delay
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/5_final.spef

# write the timing view
file mkdir $::env(BUILD_DIR)/views
set view $::env(BUILD_DIR)/views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
flow_progress "views: wrote $view"
