# Detailed placement stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan.tcl

# Open the global placement
flow_read_platform
flow_open_stage 2_1_global
flow_read_constraints
flow_dont_use
flow_set_wires
estimate_parasitics -placement

# Put a buffer on every port but the clock, so that no port meets logic
# directly, then repair slew, load and fanout, the scan enable's tree
# among them
buffer_ports -inputs -outputs
repair_design
flow_progress "place: design repaired"
scan_enable_tree $::env(SCAN_ENABLE)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check, report and save
check_constraints 2_place
check_supplies 2_place
report_stage 2_place
if {[sta::worst_slack -max] < $::env(SETUP_WNS_TARGET)} {
    flow_progress "place: setup misses the placement target of $::env(SETUP_WNS_TARGET) ps, see the worst paths above"
} else {
    flow_progress "place: setup meets the placement target of $::env(SETUP_WNS_TARGET) ps"
}
flow_save_stage 2_place
