# Hoist-SYNC data slew limit, release 1.5

# Data edges on both clocks
# The limit keeps every data edge below the slow corner's 1.263 ns table point
# with room for the sign-off's maximum-RC load, and within the same share of the
# 6.667 ns period as release 1.4's limit of its 7.5 ns. The physical plan derives it.
set_max_transition -data_path 0.85 [all_clocks]
