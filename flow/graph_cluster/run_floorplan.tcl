# Cluster floorplan stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(BLOCK_DIR)/views.tcl
source $::env(BLOCK_DIR)/scan.tcl

flow_read_platform
cluster_read_tile
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
flow_read_constraints
flow_dont_use
flow_progress "floorplan: read [llength [[flow_block] getInsts]] cells"

# outline, tiles, rows and taps
source $::env(BLOCK_DIR)/floorplan.tcl

# scan flops and regions
cluster_swap_flops $::env(SCAN_ENABLE)
source $::env(BLOCK_DIR)/regions.tcl

# grid, then pins clear of its straps
source $::env(BLOCK_DIR)/pdn.tcl
source $::env(BLOCK_DIR)/pins.tcl

check_supplies floorplan 1
flow_save_stage 1_floorplan
