--- a/tb/hoist_sync_tb.sv
+++ b/tb/hoist_sync_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [7:0] ADDR_GEOMETRY = 8'h0F;
   localparam logic [7:0] ADDR_CODE_PTR = 8'h10;
   localparam logic [7:0] ADDR_CODE_DATA = 8'h11;
-  localparam logic [31:0] ID_VALUE = 32'h4853_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4853_0101;
 
   // Response fields
   localparam int RESP_DONE = 40;
@@ -1431,6 +1431,8 @@
       case (test_name)
         "workload": run_workload();
         "integrate64", "track", "zero", "edge", "periods", "overrun", "ring": run_model_case(test_name);
+        "change_mid", "change_last", "change_overrun", "change_single", "change_page", "change_back":
+          run_model_case(test_name);
         "reset_core": run_reset_core();
         "reset_ring": run_reset_ring();
         "reset_start": run_reset_start();
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,9 @@
 root=$(cd "$(dirname "$0")/.." && pwd)
 cd "$root"
 
-all_runs=(workload integrate64 track zero,int_len_latch edge periods overrun ring reset_core reset_ring reset_start reset_loop)
+all_runs=(workload integrate64 track,change_mid zero,int_len_latch edge,change_last,change_back
+  periods,change_overrun overrun,change_single ring,change_page reset_core reset_ring reset_start
+  reset_loop)
 if [ $# -gt 0 ]; then
   runs=("$@")
 else
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -122,52 +122,81 @@
 - ``COUNTS.long`` counts a period at its first dropped sample.
 - Every run that tracks writes ``kp_shift`` 11 and ``ki_shift`` 15, the reset
   values, into LOOP together with its own miss limit.
+- The first swept period after a core reset is not a code change. No run can
+  tell this apart from a code change, because a core reset leaves the estimator
+  and the profile accumulator as a code change would.
 
 Runs
 ----
 
-=================  =======  =====  ================================================
-Run                Cycles   Swept  What it exercises
-=================  =======  =====  ================================================
-``workload``       28,752   10     full input rate, strobe every 512 samples
-                                   coincident with a sample, a transmitter with a
-                                   frequency offset and a timing drift, lock from
-                                   the second period, integration over 4 periods,
-                                   ``prof_ready`` always 1
-``integrate64``    103,536  64     coherent integration over 64 periods on code 2
-                                   of page 1, tracking throughout, a gap before
-                                   each period that grows by one cycle, so that a
-                                   row write falls on the sweep's last row read
-``track``          41,040   19     lock under a drift of 0.12 sample per period,
-                                   the delay word crossing a whole sample, the
-                                   signal removed, three misses and the return to
-                                   acquisition, integration over 1 period, then a
-                                   transmitter at half the sample rate that drives
-                                   the phase loop's integrator below its negative
-                                   end, and ``NCO_FREQ`` read at that limit
-``zero``           21,925   5      zero input, then a signal below the threshold,
-                                   no lock, the NCO and delay words hold
-``edge``           24,741   8      peaks at bins 0 and 255 (no tracking), lock at
-                                   bin 1, a miss limit of 1, lock at bin 254
-``periods``        32,364   9      samples before the first strobe, short, long
-                                   and missing strobes, a strobe without a sample
-                                   in its cycle, strobes with capture disabled, a
-                                   burst of 64 empty periods that carries
-                                   ``COUNTS.short`` to 66, ``COUNTS`` and ``STATUS``
-``overrun``        30,842   12     ``prof_ready`` stalled across two integration
-                                   ends (two overruns), ``STATUS.overrun`` read,
-                                   cleared and read, recovery, ``prof_ready``
-                                   toggling during read-outs
-``ring``           51,880   12     reset values, write masks, unused addresses,
-                                   read-only registers, code loading into the
-                                   idle page, a refused write to the busy page,
-                                   code store reads during a sweep, a page switch
-                                   shortly before a strobe, ``CTRL.est_enable``
-                                   cleared while tracking
-``short_traffic``  17,207   3      three periods with tracking, for the reset
-                                   runs, which restart from it after a reset
-=================  =======  =====  ================================================
+==================  =======  =====  ================================================
+Run                 Cycles   Swept  What it exercises
+==================  =======  =====  ================================================
+``workload``        28,752   10     full input rate, strobe every 512 samples
+                                    coincident with a sample, a transmitter with a
+                                    frequency offset and a timing drift, lock from
+                                    the second period, integration over 4 periods,
+                                    ``prof_ready`` always 1
+``integrate64``     103,536  64     coherent integration over 64 periods on code 2
+                                    of page 1, tracking throughout, a gap before
+                                    each period that grows by one cycle, so that a
+                                    row write falls on the sweep's last row read
+``track``           41,040   19     lock under a drift of 0.12 sample per period,
+                                    the delay word crossing a whole sample, the
+                                    signal removed, three misses and the return to
+                                    acquisition, integration over 1 period, then a
+                                    transmitter at half the sample rate that drives
+                                    the phase loop's integrator below its negative
+                                    end, and ``NCO_FREQ`` read at that limit
+``zero``            21,925   5      zero input, then a signal below the threshold,
+                                    no lock, the NCO and delay words hold
+``edge``            24,741   8      peaks at bins 0 and 255 (no tracking), lock at
+                                    bin 1, a miss limit of 1, lock at bin 254
+``periods``         32,364   9      samples before the first strobe, short, long and
+                                    missing strobes, a strobe without a sample in
+                                    its cycle, strobes with capture disabled, a
+                                    burst of 64 empty periods that carries
+                                    ``COUNTS.short`` to 66, ``COUNTS`` and
+                                    ``STATUS``
+``overrun``         30,842   12     ``prof_ready`` stalled across two integration
+                                    ends (two overruns), ``STATUS.overrun`` read,
+                                    cleared and read, recovery, ``prof_ready``
+                                    toggling during read-outs
+``ring``            51,880   12     reset values, write masks, unused addresses,
+                                    read-only registers, code loading into the idle
+                                    page, a refused write to the busy page, code
+                                    store reads during a sweep, a page switch
+                                    shortly before a strobe, which is a code change,
+                                    ``CTRL.est_enable`` cleared while tracking
+``change_mid``      38,672   10     a code change in the middle of an integration of
+                                    4 while tracking with one miss counted,
+                                    ``int_len`` set to 1 by the same write and
+                                    latched by the changed period, the new code
+                                    acquired at another bin
+``change_last``     45,818   15     a code change at the period that would complete
+                                    an integration of 4, the new code searched
+                                    without success for two periods (acquisition, no
+                                    misses), then acquired, code 0 and code 3 of
+                                    page 1
+``change_overrun``  37,626   9      ``prof_ready`` stalled across an overrun and a
+                                    code change that discards a running integration
+                                    while the read-out waits, ``STATUS.overrun`` and
+                                    ``COUNTS.overrun`` kept at the first overrun
+``change_single``   39,717   11     code changes with ``int_len`` 0 (nothing
+                                    discarded), a change while tracking with one
+                                    miss counted, a change back that overruns as a
+                                    one-period integration
+``change_page``     40,677   11     a page-only change in the middle of an
+                                    integration of 3, acquisition without misses,
+                                    the new page's code acquired, ``ID`` read
+``change_back``     42,768   11     a change and back within an integration of 4,
+                                    then a write and write back of ``CTRL.code``
+                                    within one period and a short period of another
+                                    code, neither of which is a code change
+``short_traffic``   17,207   3      three periods with tracking, for the reset runs,
+                                    which restart from it after a reset
+==================  =======  =====  ================================================
 
-The nine runs take 352,287 cycles together. ``python3 model/gen_cases.py
+The fifteen runs take 597,565 cycles together. ``python3 model/gen_cases.py
 --check`` regenerates them into a temporary folder and fails if a file here
 differs.
