# Skew and slew limits of the tree builder, options that OpenROAD's clock_tree_synthesis lacks
set cts_tool_options [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
