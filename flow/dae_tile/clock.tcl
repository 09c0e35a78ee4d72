# Tile clock tree

# Estimate the tree's wires on M5, whose resistance is about a third of the
# average that the platform takes for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# build the tree, with the skew bound of the tool layer
source tools/cts_options.tcl
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$cts_tool_options
