# Global placement stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/report.tcl

# Open the floorplan
flow_read_platform
flow_open_stage 1_floorplan
flow_read_constraints
flow_dont_use
flow_set_wires

# Place once without timing, only to find where the flops sit
global_placement -density $::env(PLACE_DENSITY) -skip_io
flow_progress "place: first placement done"

# Stitch the chains by location
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH) \
    $::env(SCAN_IN) $::env(SCAN_OUT) $::env(BUILD_DIR)/scan_chains.txt

# Place again with timing, around the stitched chains. The placer weighs
# its buffering but keeps none of it, so that this netlist is the swapped
# and stitched one that the utilization target and the equivalence check
# are held to. Design repair follows as a step of its own.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
estimate_parasitics -placement
flow_progress "place: timing-driven placement done"

# Check and save
check_constraints 2_1_global
check_supplies 2_1_global 1
flow_save_stage 2_1_global

# Time the placement as it will stand once slew, load and fanout are
# repaired. The detailed placement stage repeats this repair on its own.
repair_design
estimate_parasitics -placement
report_stage 2_1_global
