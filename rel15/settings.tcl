# Release 1.5 layout settings, read after flow/settings.tcl

# Release 1.4's settings, but for those below
source rel14/settings.tcl

# Clock skew bound at 6.667 ns
# The plan gives the whole tree the sign-off's share for port registers, 2% of
# the period (physical plan, Skew bound), so the clock report fails above it.
set clock_skew_bound 0.133

# Clock tree
# The arm buffer, which drives the channel buffers, stands this far (um) east
# of them. After the repairs of the stage the tree is evened out on its global
# routes by resizing at most cts_balance_steps buffers, none of which may leave
# a pin it drives slower than cts_balance_max_slew (ns) at the slow corner.
set cts_arm_offset 10.0
set cts_balance_steps 150
set cts_balance_max_slew 0.15
# The tree's skew limit also bounds the skew that the setup repair of the stage
# may spend by moving registers between leaves. At release 1.4's 0.08 ns it
# did so and widened the tree; the builder gives the same tree at 0.05 ns.
set cts_max_skew 0.05

# Clock skew repair
# After the leaf delays the routed tree is evened out by resizing at most
# clock_even_steps leaf buffers (clock_even_levels from the registers up). The
# wires of larger buffers come back different once routed again. The leaf
# delays leave the buffers that the clock tree stage holds at the east ends of
# the channels, some of which drive registers themselves.
set clock_even_steps 100
set clock_even_levels 1
set clock_repair_skip_held 1
set repair_case_sdc constraints/hoist_sync_func_case.sdc

# Sign-off parasitics
# The sign-off extracts with the technology LEF's cut resistance (ohms). The
# platform's RC script sets a tenth of it for every stage, so the clock tree
# stage, the clock skew repair and the sign-off parasitics of the flow take
# these values.
set signoff_cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Routed repair
# Release 1.4 aimed 0.65 ns above the target on the flow's nominal extraction,
# because the sign-off's maximum RC took up to 0.25 ns more from the broadcast
# into the lag trees. Behind the repeater those paths have margin, so the last
# repairs aim lower and size fewer cells.
set setup_margin 0.4
