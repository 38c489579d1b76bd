# Hoist-SYNC layout data slew aim, release 1.5

# Data edges on both clocks, in the layout only
# The layout repairs data edges to 0.75 ns on its own extraction, so that they
# stay under the 0.85 ns limit at the sign-off's maximum RC, which carries 1.12
# times the wire capacitance. The sign-off reads hoist_sync_rel15_data_slew.sdc.
set_max_transition -data_path 0.75 [all_clocks]
