include = ["signoff/hoist_sync.limits.toml", "signoff/hoist_sync.feeds.toml", "signoff/hoist_sync_rel13.frozen.toml"]
design = "rel13/design.json"

# Release 1.3 runs under its own name, so that it has its own folder in build/signoff and its own
# rows in runs/signoff.csv. Pending rows for it must name hoist_sync-rel13.
name = "hoist_sync-rel13"

[files]
synth = "build/rel13/synth/hoist_sync.v"
def = "build/rel13/pnr/final.def"
gds = "build/rel13/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hoist_sync_func_case.sdc", "constraints/hoist_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoist_sync_shift.sdc"]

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

# Metal-only revision targets, against release 1.2's sign-off
# No cell of the release 1.2 layout is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the 18 nets whose connections change are routed again (one of them,
# the revision tie's open net, has no wire).
[[goal]]
figure = "nets_rerouted"
max = 18

# Slack within 10 ps of release 1.2's sign-off (+0.497 ns setup, +0.104 ns hold),
# and the clock tree's skew that of release 1.2 (0.133 ns).
[[goal]]
figure = "setup_slack_ns"
min = 0.487

[[goal]]
figure = "hold_slack_ns"
min = 0.094

[[goal]]
figure = "clock_skew_ns"
max = 0.134
