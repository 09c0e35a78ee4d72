# Floorplan stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

flow_read_platform
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
flow_read_constraints
flow_dont_use
flow_progress "floorplan: read [llength [[flow_block] getInsts]] cells"

# outline, rows, tracks and taps
source $::env(BLOCK_DIR)/floorplan.tcl

# scan flops
scan_swap_flops $::env(SCAN_ENABLE)

# pins and grid
source $::env(BLOCK_DIR)/pins.tcl
source $::env(BLOCK_DIR)/pdn.tcl

check_supplies floorplan 1
flow_save_stage 1_floorplan
