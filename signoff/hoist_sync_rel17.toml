include = ["signoff/hoist_sync_rel15.limits.toml", "signoff/hoist_sync.feeds.toml", "signoff/hoist_sync_rel17.frozen.toml"]
design = "rel17/design.json"

# Release 1.7 runs under its own name, with its own folder in build/signoff and its own rows
# in runs/signoff.csv. It is release 1.5's 150 MHz grade, so it takes that grade's limits.
name = "hoist_sync-rel17"

[files]
synth = "build/rel17/synth/hoist_sync.v"
def = "build/rel17/pnr/final.def"
gds = "build/rel17/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hoist_sync_func_case.sdc", "constraints/hoist_sync_rel17_func.sdc", "constraints/hoist_sync_rel15_data_slew.sdc"]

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

# Reset clears between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stages[1]", "u_ring.ring_clear"]
reason = "the core reset and the ring end's clear each pass a two-flop synchronizer into the other domain, where they clear that domain's end of the ring crossing synchronously"

# The ring reset port at the update edge
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring.request", "u_ring.taken", "u_ring.ever_taken"]
reason = "ring_rst_n gates the take of an update, so that no update after its fall is taken. Only these three flags see it at the edge; the held frame loads from the shift register, which no reset clears between edges, so a command is taken whole or not at all. A flag that the fall meets within its setup time settles within the ring cycle before any register reads it, and the ring end's clear clears all three from the third edge of the reset. The testbench run reset_ring_update checks the fall 0.2 ns after and before the update edge and before the edge ahead of it."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously only in its own clock domain and released there through a two-flop synchronizer; it reaches the other domain's end of the ring crossing only through a two-flop synchronizer on that domain's clock, as a synchronous clear"

# Targets of the 150 MHz grade beside the locked limits
# Standard-cell area at most 5% above release 1.4's 763,011 um2, as for release 1.5.
[[goal]]
figure = "cell_area_um2"
max = 801000

# The clock tree's skew bound of the physical plan, 2% of the 6.667 ns period
[[goal]]
figure = "clock_skew_ns"
max = 0.133
