--- a/model/hoist_model.py
+++ b/model/hoist_model.py
@@ -224,13 +224,19 @@
     et: object = None
 
 
-def estimator_period(state, ri, rq, tau, settings, nco_shadow):
+def estimator_period(state, ri, rq, tau, settings, nco_shadow, change=False):
     """Run the estimator on the lag sums of one swept period.
 
     Returns the new state and the result. The words freq and delay are None
     unless the update ran.
     """
     state = replace(state)
+
+    # Search a code change afresh
+    if change:
+        state.tracking = False
+        state.misses = 0
+
     mags = magnitude(np.asarray(ri, dtype=np.int64), np.asarray(rq, dtype=np.int64))
     kpk = peak_bin(mags)
     lock = 0
@@ -291,6 +297,12 @@
         self.ai = np.zeros(BINS, dtype=np.int64)
         self.aq = np.zeros(BINS, dtype=np.int64)
 
+    def restart(self):
+        """Discard the periods added so far; return True if there were any."""
+        discarded = self.count > 0
+        self.count = 0
+        return discarded
+
     def add(self, ri, rq, int_len):
         """Add one period; return True when the integration is complete."""
         if self.count == 0:
@@ -313,7 +325,7 @@
 
 # Registers
 
-ID_VALUE = 0x48530100
+ID_VALUE = 0x48530101
 
 ADDRESS = dict(
     ID=0x00, CTRL=0x01, STATUS=0x02, THRESHOLD=0x03, LOOP=0x04, NCO_FREQ=0x05,
@@ -447,6 +459,7 @@
     sweep_start: int = -1
     sweep_end: int = -1
     swept_index: int = -1
+    change: bool = False
     ri: object = None
     rq: object = None
 
@@ -482,6 +495,7 @@
         self.last_sync = None
         self.seq = 0
         self.next_half = 0
+        self.last_swept = None
         self.current = None
         self.periods = []
         self.pipeline = []
@@ -585,6 +599,11 @@
         period.sweep_start = start
         period.swept_index = self.counts["swept"]
         self.counts["swept"] += 1
+
+        # Compare with the previous swept period
+        selected = (period.page, period.code)
+        period.change = self.last_swept is not None and selected != self.last_swept
+        self.last_swept = selected
         chips = code_chips(self.code_store, period.page, period.code)
         period.ri, period.rq = correlate(period.samples_i, period.samples_q, chips,
                                          period.tau >> 16)
@@ -601,12 +620,16 @@
 
     def on_accumulate(self, period):
         cycle = self.now
+        if period.change and self.profile.restart():
+            self.integration_log.append(dict(periods=self.integration_periods, cycle=cycle,
+                                             outcome="discarded"))
         first = self.profile.count == 0
-        if first:
-            self.integration_first_strobe = period.strobe
         int_len = (self.registers["CTRL"] >> 5) & 0x3F
-        self.guard("int_len", self.integration_first_strobe, cycle)
+
+        # Only a first period latches N, at its first lag result
         if first:
+            self.integration_first_strobe = period.strobe
+            self.guard("int_len", self.integration_first_strobe, cycle)
             self.integration_periods = []
         self.integration_periods.append(period.number)
         if not self.profile.add(period.ri, period.rq, int_len):
@@ -646,7 +669,7 @@
             self.guard(name, period.strobe, cycle)
         self.estimator, result = estimator_period(
             self.estimator, period.ri, period.rq, period.tau, self.settings(),
-            self.registers["NCO_FREQ"])
+            self.registers["NCO_FREQ"], change=period.change)
         if result.freq is not None:
             self.registers["NCO_FREQ"] = wrap(result.freq, 24)
             self.registers["DELAY"] = result.delay
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -463,7 +463,10 @@
     run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=1, page=1, int_len=1),
             cycle=run.cycle - 420)
     run.periods(tx_b, 3)
-    run.read("STATUS", cycle=run.cycle - 700)
+
+    # Read STATUS once the second period of page 1 has given its sync word. The switch is a
+    # code change, so that period is the first to lock, and an earlier read would meet it.
+    run.read("STATUS", cycle=run.cycle - 200)
 
     # Clear est_enable in a gap between periods
     run.idle(2000)
@@ -495,6 +498,203 @@
     return run
 
 
+# Code changes
+
+CHANGE_THRESHOLD = 0x3000
+SHORT_LENGTH = 200
+
+
+def change_preamble(run, codes, int_len, miss_limit=4):
+    """Load two codes, select the first with capture and estimator on, and idle to the start."""
+    page, code, _ = codes[0]
+    start = preamble(run, codes, [
+        ("THRESHOLD", CHANGE_THRESHOLD),
+        ("LOOP", hm.loop_word(miss_limit=miss_limit, **LOOP_TRACK)),
+        ("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=code, page=page,
+                              int_len=int_len)),
+    ])
+    run.idle_until(start)
+
+
+def select_before_strobe(run, page, code, int_len):
+    """Write CTRL so that it lands in the last cycles before the next strobe."""
+    run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=code, page=page,
+                                   int_len=int_len), cycle=run.cycle - 420)
+
+
+def case_change_mid():
+    run = Builder("change_mid", "A code change in the middle of an integration of four "
+                "periods, while the estimator tracks with one miss counted. The CTRL write "
+                "that changes the code also sets int_len to 1, which the changed period "
+                "latches as the first period of a new integration. The new code's "
+                "transmitter lies at another bin and is acquired at once.")
+    chips_a = make_code(1001)
+    chips_b = make_code(1002)
+    change_preamble(run, [(0, 0, chips_a), (0, 2, chips_b)], int_len=3)
+    tx_a = Transmitter(chips_a, amplitude=200, freq=1.5e-5, phase=0.2, delay=60.2, drift=0.01,
+                       noise=8, seed=1011)
+    tx_b = Transmitter(chips_b, amplitude=200, freq=1.5e-5, phase=0.7, delay=170.1,
+                       drift=0.01, noise=8, seed=1012)
+    run.periods(tx_a, 5)
+    run.periods(Silence(noise=8, seed=1013), 1)
+    select_before_strobe(run, 0, 2, int_len=1)
+    run.periods(tx_b, 4)
+    run.idle(1500)
+    run.read("STATUS")
+    run.read("COUNTS")
+    return run
+
+
+def case_change_last():
+    run = Builder("change_last", "A code change at the fourth period of an integration of "
+                "four, the period that would complete it. Nothing is read out then, and the "
+                "changed period starts a new integration of four. The transmitter stays on "
+                "the old code for two periods, so the search finds nothing and the estimator "
+                "stays in acquisition with no misses. Code 0 and code 3 of page 1 are used.")
+    chips_a = make_code(1101)
+    chips_b = make_code(1102)
+    change_preamble(run, [(1, 0, chips_a), (1, 3, chips_b)], int_len=3)
+    tx_a = Transmitter(chips_a, amplitude=200, freq=-1.0e-5, phase=0.4, delay=90.1,
+                       drift=0.01, noise=8, seed=1111)
+    tx_b = Transmitter(chips_b, amplitude=200, freq=-1.0e-5, phase=0.9, delay=30.2,
+                       drift=-0.01, noise=8, seed=1112)
+    run.periods(tx_a, 7)
+    select_before_strobe(run, 1, 3, int_len=3)
+    run.periods(tx_a, 2)
+    run.periods(tx_b, 6)
+    run.idle(1500)
+    run.read("STATUS")
+    run.read("COUNTS")
+    return run
+
+
+def case_change_overrun():
+    run = Builder("change_overrun", "prof_ready is held low from just before the first "
+                "read-out of an integration of two periods. The next integration ends as an "
+                "overrun. A code change then meets a running integration of one period while "
+                "the read-out still waits: the period is discarded without an overrun, and "
+                "STATUS.overrun and COUNTS.overrun keep the values of the first overrun. "
+                "prof_ready then repeats the pattern 1, 1, 0 and the read-outs go on.")
+    chips_a = make_code(1201)
+    chips_b = make_code(1202)
+    change_preamble(run, [(0, 1, chips_a), (0, 3, chips_b)], int_len=1)
+    tx_a = Transmitter(chips_a, amplitude=190, freq=2.0e-5, phase=0.1, delay=120.2,
+                       drift=0.01, noise=8, seed=1211)
+    tx_b = Transmitter(chips_b, amplitude=190, freq=2.0e-5, phase=0.6, delay=200.1,
+                       drift=0.01, noise=8, seed=1212)
+    first = run.cycle
+    period = 8 * hm.SAMPLES / 3
+    run.periods(tx_a, 5)
+    select_before_strobe(run, 0, 3, int_len=1)
+    run.periods(tx_b, 4)
+
+    # Stall across the overrun and the discarded period, then release in time for the next end
+    stall = first + int(2 * period + 500), first + int(6 * period + 1200)
+    ready_pattern(run, 0, stall[0], (1, 1, 0))
+    ready_pattern(run, stall[0], stall[1], (0,))
+    ready_pattern(run, stall[1], run.cycle + 20000, (1, 1, 0))
+    run.read("STATUS", cycle=first + int(6 * period + 1100))
+    run.read("COUNTS")
+    run.idle(1500)
+    run.read("STATUS")
+    run.read("COUNTS")
+    return run
+
+
+def case_change_single():
+    run = Builder("change_single", "Code changes with int_len 0, where nothing is discarded "
+                "and every period is read out. The estimator tracks code 0 with one miss "
+                "counted when code 1 is selected, and acquires code 1 at another bin. The "
+                "change back to code 0 meets a stalled read-out and overruns as a "
+                "one-period integration.")
+    chips_a = make_code(1301)
+    chips_b = make_code(1302)
+    change_preamble(run, [(0, 0, chips_a), (0, 1, chips_b)], int_len=0)
+    tx_a = Transmitter(chips_a, amplitude=200, freq=1.0e-5, phase=0.3, delay=50.1, drift=0.01,
+                       noise=8, seed=1311)
+    tx_b = Transmitter(chips_b, amplitude=200, freq=1.0e-5, phase=0.8, delay=210.2,
+                       drift=0.01, noise=8, seed=1312)
+    run.periods(tx_a, 4)
+    run.periods(Silence(noise=8, seed=1313), 1)
+    select_before_strobe(run, 0, 1, int_len=0)
+    run.periods(tx_b, 3)
+
+    # Stall the read-out of the last code 1 period across the change back
+    last = run.cycle
+    period = 8 * hm.SAMPLES / 3
+    select_before_strobe(run, 0, 0, int_len=0)
+    run.periods(tx_a, 3)
+    stall = last + 600, last + int(period + 1200)
+    ready_pattern(run, stall[0], stall[1], (0,))
+    run.idle(1500)
+    run.read("STATUS")
+    run.read("COUNTS")
+    return run
+
+
+def case_change_page():
+    run = Builder("change_page", "A page-only change: code 1 of page 0, then code 1 of page 1, "
+                "in the middle of an integration of three. The transmitter keeps the page 0 "
+                "code for two periods, then moves to the page 1 code and is acquired. ID is "
+                "read at the end.")
+    chips_a = make_code(1401)
+    chips_b = make_code(1402)
+    change_preamble(run, [(0, 1, chips_a), (1, 1, chips_b)], int_len=2)
+    tx_a = Transmitter(chips_a, amplitude=200, freq=-2.0e-5, phase=0.5, delay=140.2,
+                       drift=0.01, noise=8, seed=1411)
+    tx_b = Transmitter(chips_b, amplitude=200, freq=-2.0e-5, phase=0.1, delay=100.1,
+                       drift=0.01, noise=8, seed=1412)
+    run.periods(tx_a, 5)
+    select_before_strobe(run, 1, 1, int_len=2)
+    run.periods(tx_a, 2)
+    run.periods(tx_b, 4)
+    run.idle(1500)
+    run.read("STATUS")
+    run.read("COUNTS")
+    run.read("ID")
+    return run
+
+
+def case_change_back():
+    run = Builder("change_back", "A change to code 3 and back to code 2 within an integration "
+                "of four: each change discards the periods before it, so the integration read "
+                "out holds code 2 only. Then two events that are no code change, inside one "
+                "integration: a CTRL write of code 3 and a write back within one period, and "
+                "a short period that latched code 3 between two swept periods of code 2. "
+                "Samples dropped after a long period keep the transmitter's code phase "
+                "across the short period.")
+    chips_a = make_code(1501)
+    chips_b = make_code(1502)
+    change_preamble(run, [(0, 2, chips_a), (0, 3, chips_b)], int_len=3)
+    tx_a = Transmitter(chips_a, amplitude=200, freq=1.2e-5, phase=0.6, delay=80.2, drift=0.01,
+                       noise=8, seed=1511)
+    run.periods(tx_a, 2)
+    select_before_strobe(run, 0, 3, int_len=3)
+    run.periods(tx_a, 1)
+    select_before_strobe(run, 0, 2, int_len=3)
+    run.periods(tx_a, 5)
+
+    # Write code 3 and code 2 again, both within one period
+    begin = run.cycle
+    run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=3, page=0, int_len=3),
+              cycle=begin + 200)
+    run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=2, page=0, int_len=3))
+    run.periods(tx_a, 2)
+
+    # Let a short period latch code 3. The samples dropped before it keep the next period on
+    # the transmitter's code phase, and are enough for the last estimator load to come first,
+    # so that the short period's first sample takes a known NCO word.
+    run.stream(tx_a, 2 * hm.SAMPLES - SHORT_LENGTH, strobes=())
+    select_before_strobe(run, 0, 3, int_len=3)
+    run.write("CTRL", hm.ctrl_word(capture_enable=1, est_enable=1, code=2, page=0, int_len=3))
+    run.stream(tx_a, SHORT_LENGTH, strobes=(0,))
+    run.periods(tx_a, 1)
+    run.idle(1500)
+    run.read("STATUS")
+    run.read("COUNTS")
+    return run
+
+
 # What each run must show
 
 def syncs(block):
@@ -597,6 +797,115 @@
     ]
 
 
+def changed(block):
+    return [p.number for p in block.periods if p.change]
+
+
+def integrations(block):
+    return [(i["periods"], i["outcome"]) for i in block.integration_log]
+
+
+def result_of(block, number):
+    for entry in block.sync_log:
+        if entry["period"] == number:
+            return entry["result"]
+    raise hm.ModelError(f"period {number} has no sync word")
+
+
+def searched_afresh(result, tracks):
+    return (result.lock == 0 and result.track == int(tracks) and result.misses == 0
+            and result.bin == result.kpk and result.phase == 0)
+
+
+def ring_values(block, name):
+    return [r.value for r in block.ring_results
+            if r.command.address == hm.ADDRESS[name] and not r.command.write]
+
+
+def expect_change_mid(block):
+    before, after = result_of(block, 5), result_of(block, 6)
+    return [
+        ("one code change, at period 6", changed(block) == [6]),
+        ("periods 4 and 5 discarded, then integrations of two", integrations(block) == [
+            ([0, 1, 2, 3], "read out"), ([4, 5], "discarded"), ([6, 7], "read out"),
+            ([8, 9], "read out")]),
+        ("one miss counted before the change", before.track == 1 and before.misses == 1),
+        ("the changed period starts tracking at another bin",
+         searched_afresh(after, True) and after.bin != before.bin),
+        ("lock on the new code", all(result_of(block, n).lock for n in (7, 8, 9))),
+    ]
+
+
+def expect_change_last(block):
+    return [
+        ("one code change, at period 7", changed(block) == [7]),
+        ("the fourth period discards the three before it", integrations(block) == [
+            ([0, 1, 2, 3], "read out"), ([4, 5, 6], "discarded"), ([7, 8, 9, 10], "read out"),
+            ([11, 12, 13, 14], "read out")]),
+        ("lock before the change", result_of(block, 6).lock == 1),
+        ("acquisition without misses after the change",
+         all(searched_afresh(result_of(block, n), False) for n in (7, 8))),
+        ("the new transmitter acquired", result_of(block, 9).track == 1
+         and result_of(block, 10).lock == 1),
+    ]
+
+
+def expect_change_overrun(block):
+    log = block.integration_log
+    status, counts = ring_values(block, "STATUS")[0], ring_values(block, "COUNTS")[0]
+    return [
+        ("one code change, at period 5", changed(block) == [5]),
+        ("an overrun, then a period discarded", integrations(block) == [
+            ([0, 1], "read out"), ([2, 3], "overrun"), ([4], "discarded"), ([5, 6], "read out"),
+            ([7, 8], "read out")]),
+        ("the discard meets the waiting read-out", log[2]["cycle"] < log[0]["readout_end"]),
+        ("one overrun counted", block.counts["overrun"] == 1),
+        ("overrun kept after the change", (status >> 4) & 1 == 1 and (counts >> 16) & 0xFF == 1),
+    ]
+
+
+def expect_change_single(block):
+    before, after = result_of(block, 4), result_of(block, 5)
+    return [
+        ("code changes at periods 5 and 8", changed(block) == [5, 8]),
+        ("nothing discarded", all(outcome != "discarded" for _, outcome in integrations(block))),
+        ("the change back overruns as one", [i for i in integrations(block)
+                                             if i[1] == "overrun"] == [([8], "overrun")]),
+        ("one miss counted before the change", before.track == 1 and before.misses == 1),
+        ("the changed period starts tracking at another bin",
+         searched_afresh(after, True) and after.bin != before.bin),
+        ("the change back starts tracking", searched_afresh(result_of(block, 8), True)),
+    ]
+
+
+def expect_change_page(block):
+    return [
+        ("one code change, at period 5", changed(block) == [5]),
+        ("the same code number on both pages",
+         {p.code for p in block.periods} == {1} and block.periods[5].page == 1),
+        ("periods 3 and 4 discarded", integrations(block) == [
+            ([0, 1, 2], "read out"), ([3, 4], "discarded"), ([5, 6, 7], "read out"),
+            ([8, 9, 10], "read out")]),
+        ("acquisition without misses after the change",
+         all(searched_afresh(result_of(block, n), False) for n in (5, 6))),
+        ("the new transmitter acquired", result_of(block, 7).track == 1),
+        ("ID read", ring_values(block, "ID") == [hm.ID_VALUE]),
+    ]
+
+
+def expect_change_back(block):
+    return [
+        ("code changes at periods 2 and 3 only", changed(block) == [2, 3]),
+        ("an integration of code 2 alone", integrations(block) == [
+            ([0, 1], "discarded"), ([2], "discarded"), ([3, 4, 5, 6], "read out"),
+            ([7, 8, 9, 11], "read out")]),
+        ("a short period of code 3 after a long one", block.periods[10].outcome == "short"
+         and block.periods[10].code == 3 and block.periods[9].long),
+        ("tracking goes on across both events",
+         all(result_of(block, n).lock for n in (8, 9, 11))),
+    ]
+
+
 def check_expectations(name, block):
     failed = [text for text, holds in globals()[f"expect_{name}"](block) if not holds]
     if failed:
@@ -604,7 +913,8 @@
 
 
 CASES = [case_workload, case_integrate64, case_track, case_zero, case_edge, case_periods,
-         case_overrun, case_ring, case_short_traffic]
+         case_overrun, case_ring, case_short_traffic, case_change_mid, case_change_last,
+         case_change_overrun, case_change_single, case_change_page, case_change_back]
 
 
 # Corners
@@ -708,12 +1018,12 @@
                  f"{len(block.sync_words)}.")
     lines += ["", "Periods (middle timing corner)", ""]
     lines.append(f"{'period':>6} {'strobe':>7} {'first':>7} {'samples':>7} {'outcome':>9} "
-                 f"{'long':>4} {'page':>4} {'code':>4} {'tau':>10} {'sweep':>13}")
+                 f"{'long':>4} {'page':>4} {'code':>4} {'change':>6} {'tau':>10} {'sweep':>13}")
     for p in block.periods:
         sweep = f"{p.sweep_start}-{p.sweep_end}" if p.sweep_start >= 0 else "-"
         lines.append(f"{p.number:>6} {p.strobe:>7} {p.first:>7} {len(p.samples_i):>7} "
                      f"{p.outcome:>9} {int(p.long):>4} {p.page:>4} {p.code:>4} "
-                     f"{p.tau / 65536:>10.5f} {sweep:>13}")
+                     f"{int(p.change):>6} {p.tau / 65536:>10.5f} {sweep:>13}")
     lines += ["", "Estimator, one line per sync word", ""]
     lines.append(f"{'period':>6} {'lock':>4} {'track':>5} {'bin':>4} {'kpk':>4} {'peak':>6} "
                  f"{'phase':>6} {'et':>7} {'delay':>10} {'freq':>8}  sync word")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -253,6 +253,81 @@
     assert block.ring_results[4].value == 0x81
 
 
+# Code changes
+
+def test_estimator_code_change():
+    settings = hm.EstimatorSettings(est_enable=1, kp_shift=11, ki_shift=15, miss_limit=4)
+    ri, rq = peak_lags(100.0)
+    state, _ = hm.estimator_period(hm.EstimatorState(), ri, rq, 5 << 16, settings, 0)
+    quiet = np.zeros(256, dtype=np.int64)
+    state, result = hm.estimator_period(state, quiet, quiet, 0, settings, 0)
+    assert (result.track, result.misses, result.bin) == (1, 1, 100)
+
+    # Acquire a peak elsewhere, with no update and no words
+    ri, rq = peak_lags(30.0)
+    changed, result = hm.estimator_period(state, ri, rq, 7 << 16, settings, 0x1234, change=True)
+    assert (result.lock, result.track, result.bin, result.phase, result.misses) == (0, 1, 30, 0, 0)
+    assert result.freq is None and result.delay is None
+    assert (changed.u, changed.fint, changed.p00) == (7 << 16, 0x1234, settings.p0)
+
+    # Stay in acquisition without a peak
+    changed, result = hm.estimator_period(state, quiet, quiet, 0, settings, 0, change=True)
+    assert (result.lock, result.track, result.misses, changed.tracking) == (0, 0, 0, False)
+
+
+def code_change_run(steps):
+    """Run periods of the given lengths, each after CTRL writes of (page, code, int_len)."""
+    builder = gc.Builder("codes", "")
+    for number, (selections, length) in enumerate(steps):
+        for page, code, int_len in selections:
+            builder.write("CTRL", hm.ctrl_word(capture_enable=1, code=code, page=page,
+                                               int_len=int_len))
+        builder.idle_until(builder.next_free() + 100)
+        builder.stream(gc.Silence(noise=20, seed=number + 1), length, strobes=(0,))
+    builder.pulse()
+    builder.idle(3000)
+    block = hm.Block(builder.drive(0), builder.commands)
+    block.code_store = [0] * 256
+    return block.run()
+
+
+def test_block_code_changes():
+    steps = [
+        ([(1, 2, 3)], 512),
+        ([], 512),
+        ([(0, 1, 3)], 300),
+        ([(1, 2, 3)], 512),
+        ([(0, 2, 3)], 512),
+        ([(0, 3, 3), (0, 2, 3)], 512),
+        ([(0, 3, 1)], 512),
+        ([], 512),
+        ([], 512),
+        ([], 512),
+    ]
+    block = code_change_run(steps)
+
+    # The short period, the first period and a write undone before its strobe change nothing
+    assert [p.number for p in block.periods if p.change] == [4, 6]
+    assert [(i["periods"], i["outcome"]) for i in block.integration_log] == [
+        ([0, 1, 3], "discarded"), ([4, 5], "discarded"), ([6, 7], "read out"),
+        ([8, 9], "read out")]
+    assert block.counts == dict(short=1, long=0, overrun=0, swept=9)
+
+    # The changed period starts afresh in the bank
+    expected_i = block.periods[6].ri + block.periods[7].ri
+    expected_q = block.periods[6].rq + block.periods[7].rq
+    words = block.prof_words[:256]
+    assert [hm.swrap(word >> 24, 24) for word in words] == list(expected_i)
+    assert [hm.swrap(word, 24) for word in words] == list(expected_q)
+
+
+def test_block_code_change_single():
+    steps = [([(0, 0, 0)], 512), ([(0, 1, 0)], 512), ([(0, 0, 0)], 512)]
+    block = code_change_run(steps)
+    assert [p.number for p in block.periods if p.change] == [1, 2]
+    assert [i["outcome"] for i in block.integration_log] == ["read out"] * 3
+
+
 # Generator guards
 
 def test_boundary_case_is_refused():
