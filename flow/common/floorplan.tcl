# Floorplan stage

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

# Read the netlist and its constraints
flow_read_platform
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
flow_read_constraints
flow_dont_use
flow_progress "floorplan: read [llength [[flow_block] getInsts]] cells"

# Size the outline and place the taps
source $::env(BLOCK_DIR)/floorplan.tcl

# Swap in the scan flops
scan_swap_flops $::env(SCAN_ENABLE)

# Place the pins and build the grid
source $::env(BLOCK_DIR)/pins.tcl
source $::env(BLOCK_DIR)/pdn.tcl

# Check and save
check_supplies floorplan 1
flow_save_stage 1_floorplan
