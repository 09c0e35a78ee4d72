# Tile clock tree

# Estimate the tree's wires on M5, whose resistance is about a third of the
# average that the platform takes for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Keep the clock gates out of the DC family. Repair after the stock tree
# upsized 79 of the 119 gates to it, and a DC gate loads the ungated clock
# with 5.56 fF on its CLK pin where ICGx1 to ICGx5 take 2.06 fF, which was
# 276 fF of the 1,218 fF that switch every cycle. A buffer below a small
# gate stops with the gate instead.
set_dont_use [get_lib_cells ICG*DC*]

# Move each gate to the centroid of its registers before the tree is built.
# Placement leaves the gates 21.7 um from it on average, by their enables.
# A gate pulled half way to its box's edge towards the port came back to
# 2.5 um from the centroid once the tree and repair had run, so the tree is
# built to the place where the gate stays.
source $::env(FLOW_COMMON)/clock_gates.tcl
clock_gates_to_centroids
detailed_placement

# Let the leaves aim at 45 ps at the registers, not at the libraries' 33 ps,
# so that each leaf drives more registers and fewer leaves are needed.
# Sign-off holds clock pins to 60 ps at the typical corner, and the typical
# tables give about 0.64 times the slow slew, so 45 ps here is about 29 ps
# there.
set cts_leaf_slew 45

# build the tree, with the skew bound of the tool layer
source tools/cts_options.tcl
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$cts_tool_options
