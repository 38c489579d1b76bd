Latency proof with the clock gates of release 1.4
=================================================

Release 1.4 puts the sample buffer, the code store, the correlator and the
sweep control behind clock gates (``sg13g2_slgcp_1``). Until this change the
read-latency proof used a gate stand-in that passed every clock edge. The
harness asserted the enables that the read pipeline needs, but the registers
behind the correlator's hold gate and the sweep's seven gates took every edge
in the proof, where the cell holds most of them back.

Change
------

The stand-in in ``formal/kit_standins.sv`` now behaves as the kit cell: it
latches ``GATE | SCE`` while ``CLK`` is low and drives ``GCLK = CLK &``
latched enable. The pipeline tasks flatten the design and run ``formalff
-declockgate``, which turns every register behind such a gate into a
register on ``clk`` with the latched enable as its clock enable. The script
then stops with an error if a latch is left, so every gate in the harness
was recognised and no register takes an edge that its gate holds back.

The harness also holds each register behind the correlator's hold gate
(``u_hold_gate``) and the sweep's gates (``u_capture_tau_gate``,
``u_pending_tau_gate``, ``u_swept_tau_gate``, ``u_sweep_count_gate``,
``u_sweep_result_gate``, ``u_update_count_gate``, ``u_update_result_gate``)
to a model that loads it as release 1.3 did, from the same state. The read
row check now starts once a row was loaded, because with the real gate a row
register holds its power-up value until the first read.

The proofs run with z3. ``short_bound`` and the self-test, which must end
in an induction counterexample, run with yices (see below). All of this is
in ``rel14/patches/formal.patch``. ``formal/run.sh`` and the
release 1.0 to 1.3 files are unchanged.

Results
-------

``formal/run.sh`` ran as ``own-latency`` runs it, in ``build/rel14/src``
with ``FORMAL_BUILD=build/rel14/own/formal`` and the default two jobs, on
the formal files of commit 95a594b (equal to those of 71b50d6). The times
before are from the same machine with the stand-in that passes every edge:
lags8 and lags12 from a run at commit bb5dabf, the others from the project
checks in the main build folder with the same formal patch (7a82d32).

===============  ==========================  ==============  ==============
Task             Result                      Before (s)      After (s)
===============  ==========================  ==============  ==============
``lags8``        PASS, k-induction           108             133
``lags12``       PASS, k-induction           334             1,048
``repeat``       PASS, k-induction           687             1,746
``tree``         PASS, k-induction           555             645
``short_bound``  no result with z3           354             over 1,440
===============  ==========================  ==============  ==============

``short_bound`` must fail by an induction counterexample at the
accumulator checks. With z3 it took 22 minutes to find a counterexample of
two steps, and the third step was still open after 24 minutes, when the run
was stopped. That run therefore gave no verdict on it, which counts as a
failure.
Commit bd91625 runs this task with yices, and the proofs stay with z3. On
the same formal files it failed as it should in 19 s, at the same
checks as in the release run (``hs_formal_top.sv`` lines 205 and 206,
no lag may change without an address load)::

    summary: engine_0 (smtbmc yices) returned FAIL for induction
    summary:   failed assertion hs_formal_top._witness_.check_2790 at hs_formal_top.sv:205.11-205.63
    summary:   failed assertion hs_formal_top._witness_.check_2797 at hs_formal_top.sv:206.11-206.63
    DONE (UNKNOWN, rc=4)

That task ran alone through ``sby``.

The whole ``formal/run.sh`` then ran on a clean clone of 280b108, in
``build/rel14/src`` after ``make rel14-src``, with four jobs, and passed
all five tasks in 1,412 s::

    pass lags8
    pass lags12
    pass repeat
    pass tree
    pass short_bound: a four-edge bound is refused (UNKNOWN)
    5 passed, 0 failed

===============  =======  ==================
Task             Status   Time (s)
===============  =======  ==================
``lags8``        PASS     93
``lags12``       PASS     880
``repeat``       PASS     1,411
``tree``         PASS     692
``short_bound``  UNKNOWN  16, as required
===============  =======  ==================

``make rel14-latency-selftest`` in the same clone passed in 56 s. The
project check ``own-latency`` runs the script with two jobs inside a limit
of 3,600 s for the whole run. With the times above that is about 2,100 s,
so the check is slower than before but within its limit. The release run of
2e97c34 ran the earlier form of this proof, which passed.

The pipeline tasks carry 102 assertions for LAGS 8, 25 more than before
(16 hold words, three delay words and six counters). The new assertions
make the induction slower. ``repeat`` needs three steps of induction, as
before, and now takes 29 minutes of the script's 40-minute limit per task.
``tree`` has no gates and did not change.

Self-test
---------

``make rel14-latency-selftest`` copies the 1.4 sources, applies
``formal/bad_gate_enable.patch``, which adds ``&& !hold_final`` to the
enable of the correlator's hold gate so that the final group is never
held, and runs the LAGS 8 task on the copy. At commit 71b50d6 it took
66 s (65 s with the script of bd91625), and the proof failed at six assertions, all of them on the hold
registers (``hold_i`` and ``hold_q`` against their models)::

    SBY 11:40:28 [.../bad_gate/lags8] summary: engine_0 (smtbmc yices) returned FAIL for induction
    SBY 11:40:28 [.../bad_gate/lags8] summary:   failed assertion hs_formal_top._witness_.check_3424 at hs_formal_top.sv:383.9-383.64
    SBY 11:40:28 [.../bad_gate/lags8] summary:   failed assertion hs_formal_top._witness_.check_3431 at hs_formal_top.sv:384.9-384.64
    pass bad_gate: the cut hold gate enable is refused (UNKNOWN)

The failure is an induction counterexample, as for ``short_bound``, since
the final group of a sweep lies far beyond the base case's two cycles. The
self-test runs the copy with yices. With z3 the same induction step had
found no counterexample after 12 minutes and was stopped.

Not covered
-----------

- A proof with a toggling clock in ``multiclock on`` mode, in which the
  latch itself is modelled, did not finish. At depth 6 (three cycles) the
  LAGS 8 task passed its base case in 4 min 49 s, and its induction had not
  passed two steps after 16 minutes when it was stopped. The proof relies on
  ``formalff -declockgate`` for the gate timing instead.
- ``scan_en`` is 0 in the harness, so the scan path through the gates is
  not proved.
- The ring's gates are not in the proof's harness and stay with the lockstep
  check and the testbench.
- The models prove that the gated registers load as in release 1.3. What
  they hold is not checked against the specification, and the sample
  buffer's lane and held row registers still feed bank stand-ins that ignore
  writes.
