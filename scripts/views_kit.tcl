# Kit views of the hand-off

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# LEF, technology first
set kit_lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend kit_lef $sram_dir/lef/$master.lef
}

# Liberty of each corner, SRAMs from the kit
# The kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C as sign-off does.
foreach {corner sram_corner} {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} {
  set kit_liberty($corner) [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
  foreach master $sram_masters {
    lappend kit_liberty($corner) $sram_dir/lib/${master}_$sram_corner.lib
  }
}
