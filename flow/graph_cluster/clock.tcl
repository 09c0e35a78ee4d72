# Cluster clock trees

# Estimate the tree's wires on M5, whose resistance is about a third of the
# average that the platform takes for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The clk tree reaches the spine's flops and the eight tiles' clock pins.
# The tiles' views carry their own insertion delay, and the builder starts
# each tile's pin that much earlier than the spine's flops, so that both ends
# of a tile port see the same edge. ring_clk has its two stages at opposite
# edges of the die, and the skew bound keeps them within the same limit.
source tools/cts_options.tcl
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$cts_tool_options
