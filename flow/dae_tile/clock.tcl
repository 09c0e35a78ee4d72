# Tile clock tree

# Estimate the tree's wires on M5, whose resistance is about a third of the
# average that the platform takes for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Bound the skew, or the tree builder spends it on timing and the tile's
# port registers drift from the mean arrival that the port budgets count from
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)
