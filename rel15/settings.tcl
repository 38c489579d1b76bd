# Release 1.5 layout settings, read after flow/settings.tcl

# Release 1.4's settings, but for those below
source rel14/settings.tcl

# Clock skew bound at 6.667 ns
# The plan gives the whole tree the sign-off's share for port registers, 2% of
# the period (physical plan, Skew bound), so the clock report fails above it.
set clock_skew_bound 0.133
