# Release 1.3 metal-only patch settings, read after flow/settings.tcl and rel12/settings.tcl

# Patch point
# The comparison of the miss count with the miss limit is found in the fan-in of
# the tracking register as the gate that reads bit 4 of the limit register, and
# its load is moved to the gated comparison.
set patch_register {u_estimator.tracking$*}
set patch_limit_register {u_regs.cfg_miss_limit\[%d\]$*}
set patch_cone_depth 4

# Spare gates of the patch: name, kind, input pins and their nets, output net.
# compare is the comparison net that the query finds. limitN is the Q net of
# bit N of the limit register, and limitN_n that of a bit whose register
# resets to 1 and so holds the bit's complement (bit 2, since the limit resets
# to 4). eco13_* are the new nets between the gates.
set patch_gates {
  limit_2        sg13g2_inv_1   {A limit2_n}                                     eco13_limit_2
  limit_01_zero  sg13g2_nor2_1  {A limit0 B limit1}                              eco13_limit_01_zero
  limit_34_zero  sg13g2_nor2_1  {A limit3 B limit4}                              eco13_limit_34_zero
  limit_0134_set sg13g2_nand2_1 {A eco13_limit_01_zero B eco13_limit_34_zero}    eco13_limit_0134_set
  drop_n         sg13g2_o21ai_1 {A1 eco13_limit_0134_set A2 eco13_limit_2 B1 compare} eco13_drop_n
  drop           sg13g2_inv_1   {A eco13_drop_n}                                 eco13_drop
}
set patch_cut_net eco13_drop

# Revision byte of release 1.3 (ID 0x48530103)
set revision_value 0x03

# Routing of the changed nets
# Only Metal1 to Metal3 and Via1 to Via2 may change, so that the revision
# re-cuts at most five masks.
set patch_bottom_layer Metal2
set patch_top_layer Metal3

# Timing
# The sign-off extracts with the flow's rules and scales the capacitance for
# its maximum-RC and minimum-RC corners. The final stage times the layout at
# both, beside the flow's own nominal extraction.
set signoff_capacitance_scale {slow 1.12 fast 0.88}
