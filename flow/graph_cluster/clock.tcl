# Cluster clock trees

# Estimate the tree's wires on M5, whose resistance is about a third of the
# average that the platform takes for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Keep the clock gates out of the DC family. Repair after the stock tree
# left 53 of the 54 gates in it, ICGx8DC for the 48 request FIFO entries,
# and a DC gate loads the ungated clock with 5.56 fF on its CLK pin where
# ICGx1 to ICGx5 take 2.06 fF. The FIFO gates sit eight levels down the
# tree, so that pin switches in every cycle.
set_dont_use [get_lib_cells ICG*DC*]

# Move each gate to the centroid of its registers before the tree is built.
# Placement leaves the clk gates 11 to 36 um from it, 19.4 um on average,
# and the stock tree kept them there, each FIFO gate driving its 74
# registers through 8 to 13 buffers.
source $::env(FLOW_COMMON)/clock_gates.tcl
clock_gates_to_centroids
detailed_placement

# Let the leaves aim at 45 ps at the registers, as in the tile, not at the
# libraries' 33 ps. That is about 29 ps at the typical corner, where
# sign-off allows 60 ps.
set cts_leaf_slew 45

# The clk tree reaches the spine's flops and the eight tiles' clock pins.
# The tiles' views carry their own insertion delay, and the builder starts
# each tile's pin that much earlier than the spine's flops, so that both ends
# of a tile port see the same edge. ring_clk has its two stages at opposite
# edges of the die, and the skew bound keeps them within the same limit.
source tools/cts_options.tcl
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$cts_tool_options
