# Timing view of one corner

source $::env(FLOW_COMMON)/setup.tcl

# Write one corner in each session. With several corners loaded, every
# view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# Read the corner's libraries and the final layout
set libraries [dict create slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
flow_open_stage 5_final

# The constraints come without port drivers here (TILE_VIEWS), or every arc
# would carry the driver's delay
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/5_final.spef

# Write the view
file mkdir $::env(BUILD_DIR)/views
set view $::env(BUILD_DIR)/views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
flow_progress "views: wrote $view"
