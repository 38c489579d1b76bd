include = ["signoff/hoist_sync.limits.toml", "signoff/hoist_sync.feeds.toml", "signoff/hoist_sync_rel14.frozen.toml"]
design = "rel14/design.json"

# Release 1.4 runs under its own name, so that it has its own folder in build/signoff and its own
# rows in runs/signoff.csv. Pending rows for it must name hoist_sync-rel14.
name = "hoist_sync-rel14"

[files]
synth = "build/rel14/synth/hoist_sync.v"
def = "build/rel14/pnr/final.def"
gds = "build/rel14/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hoist_sync_func_case.sdc", "constraints/hoist_sync_func.sdc", "constraints/hoist_sync_data_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoist_sync_shift.sdc", "constraints/hoist_sync_data_slew.sdc"]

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

# Power release targets, against release 1.3's sign-off (32.35 mW on the workload)
# Workload power at least 10% below release 1.3's, at the same workload and corner.
[[goal]]
figure = "power_mw"
max = 29.1

# Setup slack at the slow corner with OCV, 5% of the period
[[goal]]
figure = "setup_slack_ns"
min = 0.375

# The clock tree's skew bound of the physical plan
[[goal]]
figure = "clock_skew_ns"
max = 0.150
