# Hoist-SYNC data slew limit, release 1.4

# Data edges on both clocks
# The limit keeps every data edge below the slow corner's 1.263 ns table point,
# with room for the sign-off's maximum-RC load. The physical plan derives it.
set_max_transition -data_path 1.0 [all_clocks]
