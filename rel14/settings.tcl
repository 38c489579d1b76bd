# Release 1.4 layout settings, read after flow/settings.tcl

# Spare cells
# One group holds one cell of each kind below, in the count given, as in release
# 1.2 with an antenna diode added, so that a metal fix has a diode at hand where a
# jumper can't serve. The plan and its cost are in the physical plan (Spare cells).
set spare_kinds {
  sg13g2_sdfrbpq_1 1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_xor2_1    1
  sg13g2_xnor2_1   1
  sg13g2_a22oi_1   1
  sg13g2_mux2_1    1
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_inv_1     2
  sg13g2_buf_2     1
  sg13g2_buf_4     1
  sg13g2_antennanp 1
}
# Every spare input is on a tie cell of its group, and each tie drives at most
# this many inputs. Inputs named in spare_high_pins go to a tie-high cell (the
# flop's active-low reset), all others to a tie-low cell (the flop's clock too).
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 4
set spare_high_pins {RESET_B}
# Names: cells spare_gNN_KIND_I (KIND without the sg13g2_ prefix), ties
# spare_gNN_tielo_I and spare_gNN_tiehi_I, tie nets spare_gNN_lo_I and
# spare_gNN_hi_I. Outputs stay open.
set spare_prefix spare_
# Groups are placed so that every register lies within spare_plan_radius of a
# group's anchor (Manhattan), which leaves the rest of spare_bound for the
# spread of a group's block (about 17 um) and for registers that legalization
# and repair move. The check holds the final layout
# to spare_bound, measured to the farthest cell of the nearest complete group.
set spare_plan_radius 170.0
set spare_bound 200.0
# A group is one block of rows this wide, held in place (FIRM) from the spare stage on
set spare_block_width 19.2
# Register masters, whose placed positions the groups follow
set spare_register_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Revision ties
# The tie-high and tie-low cell of each bit of the ID register's revision byte
# (instances u_regs.u_revision.g_bit[N].u_tie_hi and .u_tie_lo) are put side by
# side and held there, and Metal2 is kept clear over the unused one.
set revision_pattern {u_regs.u_revision.g_bit*}

# Clock skew repair
# After routing, each leaf of clk whose flops arrive earlier than the mean by
# more than clock_eco_early gets a buffer ahead of it, unless that would make
# its flops the latest of the tree. The plan's bound is 150 ps at the slow
# corner (physical plan, Skew bound).
set clock_eco_buffer sg13g2_buf_1
set clock_eco_early 0.05
set clock_eco_delay 0.09

# Sign-off parasitics
# The sign-off extracts with the flow's rules and scales the capacitance for
# its corners: maximum RC at the slow corner, minimum RC at the fast one. The
# final stage times the layout that way too.
set signoff_capacitance_scale {slow 1.12 fast 0.88}

# Clock skew repair
# The routed trees are evened out to this skew at the slow corner on the flow's
# extraction. The plan's bound is 150 ps, and the sign-off's added wire
# capacitance at the slow corner spreads the gated branches further.
set clock_repair_skew 0.11
# The sign-off reads the tree at its slow RC corner, where the routed tree
# spreads further, so leaves that arrive more than clock_repair_window before
# the latest register get a buffer of about clock_repair_step ahead of them.
set clock_repair_buffer sg13g2_buf_1
set clock_repair_window 0.125
set clock_repair_step 0.1
set clock_repair_launch_slack 0.55

# Routed repair after the skew repair
# The sign-off's added wire capacitance takes up to 0.25 ns from the broadcast
# paths into the lag trees, which the flow's nominal extraction doesn't see, so
# the last repair aims this far above the target on that extraction.
set setup_margin 0.65
