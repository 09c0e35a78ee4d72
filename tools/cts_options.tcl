# Clock tree builder options of the router

# Bound the skew, or the builder spends it on timing and the port registers
# drift from the mean arrival that the port budgets count from.
set cts_tool_options [list -max_skew $::env(CTS_MAX_SKEW)]
