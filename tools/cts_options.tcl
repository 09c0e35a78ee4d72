# Clock tree builder options of the router

# Bound the skew, or the builder spends it on timing and the port registers
# drift from the mean arrival that the port budgets count from.
set cts_tool_options [list -max_skew $::env(CTS_MAX_SKEW)]

# The slew that the leaves aim at, where the level's clock script sets one.
# Without it the builder takes its aim from the libraries (33 ps here).
if {[info exists cts_leaf_slew]} {
    lappend cts_tool_options -max_slew $cts_leaf_slew
}
