include = ["signoff/hoist_sync_rel15.limits.toml", "signoff/hoist_sync.feeds.toml", "signoff/hoist_sync_rel15.frozen.toml"]
design = "rel15/design.json"

# Release 1.5 runs under its own name, so that it has its own folder in build/signoff and its own
# rows in runs/signoff.csv. Pending rows for it must name hoist_sync-rel15. Its limits file is the
# 150 MHz grade's alone, since included limits add up and two core clock periods would conflict.
name = "hoist_sync-rel15"

[files]
synth = "build/rel15/synth/hoist_sync.v"
def = "build/rel15/pnr/final.def"
gds = "build/rel15/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hoist_sync_func_case.sdc", "constraints/hoist_sync_rel15_func.sdc", "constraints/hoist_sync_rel15_data_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoist_sync_rel15_shift.sdc", "constraints/hoist_sync_rel15_data_slew.sdc"]

# Memories
# The kit's own Liberty of each SRAM, as synthesis and layout read it. The platform's copies
# give the read data pins a maximum capacitance in the wrong unit.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge toggles of the ring hand-off, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_frame", "u_ring.held_rdata", "u_ring.held_refused"]
reason = "the held frame is captured on the synchronized request, and the held read data and refusal are read after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is released through two-flop synchronizers on both clocks"

# Targets of the 150 MHz grade beside the locked limits
# Standard-cell area at most 5% above release 1.4's 763,011 um2.
[[goal]]
figure = "cell_area_um2"
max = 801000

# The clock tree's skew bound of the physical plan, 2% of the 6.667 ns period
[[goal]]
figure = "clock_skew_ns"
max = 0.133
