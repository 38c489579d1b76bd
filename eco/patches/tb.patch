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
@@ -1406,6 +1406,100 @@
     progress($sformatf("%0d profile words and %0d sync words checked", prof_next, sync_next));
   endtask
 
+  // CTRL.code written in the strobe's own cycle, and one cycle before a strobe (release 1.1)
+
+  localparam logic [31:0] CTRL_CODE0_TWO = 32'h0000_0021;
+  localparam logic [31:0] CTRL_CODE1_TWO = 32'h0000_0025;
+
+  // Time a write so that it is performed at the clk edge that samples the strobe of a period
+  // whose first entry follows the given number of drive entries, or at the edge before
+  // it (early = 1). Delays the strobe by up to 19 cycles until a ring_clk edge fits.
+  task automatic place_strobe_write(input int start_edge, input int entries, input int early,
+                                    output int shift, output real update_time);
+    int strobe_edge;
+    for (shift = 0; shift < 20; shift++) begin
+      // drive_mem entry k is sampled at edge start_edge + k - 1
+      strobe_edge = start_edge + entries + shift;
+      update_time = ring_edge_before(strobe_edge - early - RING_EDGE_TO_WRITE + 1);
+      if (update_time > 0.0) return;
+    end
+    $fatal(1, "bench error: no ring_clk edge fits");
+  endtask
+
+  // Seven periods of yi = 1 with every chip +1 on codes 0 and 1, integration over 2 periods
+  // and the estimator off. Code 1 is written in the cycle of the strobe of period 3, which
+  // therefore still sweeps code 0, so period 4 is the code change: period 3 is discarded.
+  // Code 0 is written one cycle before the strobe of period 5, which is therefore a code
+  // change: period 4 is discarded, and periods 5 and 6 are read out. Period 7 starts an
+  // integration that stays open. Read-outs: periods 1+2 and 5+6, each sums 2 x 512.
+  task automatic run_change_strobe();
+    int count;
+    int start_edge;
+    int entries;
+    int same_shift;
+    int early_shift;
+    real same_update;
+    real early_update;
+
+    watchdog_ns = $realtime + 2.0e6;
+    power_up();
+    repeat (2) @(posedge clk);
+    clear_case_state();
+    prof_count = 0;
+    sync_count = 0;
+    quiet_check_on = 1'b0;
+    x_check_on = 1'b1;
+    protocol_on = 1'b1;
+    compare_on = 1'b1;
+
+    ring_list.delete();
+    ring_list.push_back(command(1'b1, ADDR_CODE_PTR, 32'd0, 1'b0));
+    for (int index = 0; index < 64; index++) ring_list.push_back(command(1'b1, ADDR_CODE_DATA, 32'd0, 1'b0));
+    ring_list.push_back(command(1'b1, ADDR_CTRL, CTRL_CODE0_TWO, 1'b0));
+    run_commands();
+    progress("codes 0 and 1 loaded with every chip +1, capture on, estimator off, CTRL.int_len 1");
+
+    start_edge = clk_edges + 10;
+    entries = LATCH_LEAD + 2 * (LATCH_PERIOD + LATCH_GAP);
+    place_strobe_write(start_edge, entries, 0, same_shift, same_update);
+    entries += same_shift + LATCH_PERIOD + LATCH_GAP + LATCH_PERIOD + LATCH_GAP;
+    place_strobe_write(start_edge, entries, 1, early_shift, early_update);
+
+    count = 0;
+    add_idle(LATCH_LEAD, count);
+    add_period(count);
+    add_idle(LATCH_GAP, count);
+    add_period(count);
+    add_idle(LATCH_GAP + same_shift, count);
+    add_period(count);
+    add_idle(LATCH_GAP, count);
+    add_period(count);
+    add_idle(LATCH_GAP + early_shift, count);
+    for (int index = 0; index < 3; index++) begin
+      add_period(count);
+      add_idle(LATCH_GAP, count);
+    end
+    add_idle(LATCH_TAIL, count);
+    drive_count = count;
+    expect_integration(2);
+    expect_integration(2);
+    expect_syncs(7);
+    play_at(start_edge);
+
+    ring_write_at(same_update, CTRL_CODE1_TWO);
+    progress($sformatf("CTRL.code 1 written at edge %0d, the strobe of period 3",
+                       start_edge + LATCH_LEAD + 2 * (LATCH_PERIOD + LATCH_GAP) + same_shift));
+    ring_write_at(early_update, CTRL_CODE0_TWO);
+    progress($sformatf("CTRL.code 0 written at edge %0d, one before the strobe of period 5",
+                       start_edge + entries + early_shift - 1));
+
+    wait (play_done);
+    if (prof_next < prof_count) fail($sformatf("%0d of %0d profile words missing", prof_count - prof_next, prof_count));
+    if (sync_next < sync_count) fail($sformatf("%0d of %0d sync words missing", sync_count - sync_next, sync_count));
+    ring_read_check(ADDR_CTRL, CTRL_CODE0_TWO);
+    progress($sformatf("%0d profile words and %0d sync words checked", prof_next, sync_next));
+  endtask
+
   // Main
 
   initial begin
@@ -1431,11 +1525,14 @@
       case (test_name)
         "workload": run_workload();
         "integrate64", "track", "zero", "edge", "periods", "overrun", "ring": run_model_case(test_name);
+        "change_mid", "change_last", "change_overrun", "change_single", "change_page", "change_back":
+          run_model_case(test_name);
         "reset_core": run_reset_core();
         "reset_ring": run_reset_ring();
         "reset_start": run_reset_start();
         "reset_loop": run_reset_loop();
         "int_len_latch": run_int_len_latch();
+        "change_strobe": run_change_strobe();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,9 @@
 root=$(cd "$(dirname "$0")/.." && pwd)
 cd "$root"
 
-all_runs=(workload integrate64 track zero,int_len_latch edge periods overrun ring reset_core reset_ring reset_start reset_loop)
+all_runs=(workload integrate64 track,change_mid zero,int_len_latch,change_strobe edge,change_last,change_back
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
