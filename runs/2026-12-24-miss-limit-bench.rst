Miss limit of 0: bench runs of release 1.3
===========================================

Release 1.3 makes a miss limit of 0 hold tracking (*Hoist-SYNC
specification*, Drift estimator). rel13/patches change the model, the
testbench and the unit benches, and add two timed runs, each checked word
for word against the patched model on the model's nine timing corners.

``miss_hold`` (slot ``track,change_mid,miss_hold``) tracks with a limit of
0, then misses 34 periods in a row. ``misses`` counts to 31 and stays
there, tracking holds at bin 150, every sync word keeps the last update's
delay word, and NCO_FREQ, DELAY and STATUS (tracking 1, misses 31) are
read during the misses. The signal returns, and the next period updates at
the held bin with misses back to 0. A LOOP write of limit 4 then lands
inside a period after five more misses, and that period's decision returns
to acquisition with six misses. With the limit at 4 the fourth miss ends
tracking.

``miss_disable`` (slot ``overrun,change_single,miss_disable``) holds three
misses at limit 0, clears ``est_enable`` in a gap and returns to
acquisition at the next period with four misses kept. After a new
acquisition and two misses a code change is searched afresh and tracks at
once with misses 0.

1.2 RTL against 1.3 RTL
-----------------------

The patched sources were run with their own rtl/ and with release 1.2's
rtl/ in its place (``bash tb/run.sh``, 12 slots):

==================================  ========  =====================================
Slot                                1.3 RTL   1.2 RTL
==================================  ========  =====================================
track,change_mid,miss_hold          pass      FAIL at miss_hold's first miss
overrun,change_single,miss_disable  pass      FAIL at miss_disable's first miss
ring,change_page                    pass      FAIL, ID reads 48530102
reset_ring, reset_start             pass      FAIL, ID reads 48530102
the other 7                         pass      pass
==================================  ========  =====================================

The first failing line on 1.2 (sync word 4 expects tracking 1 at bin 150
with one miss and gets tracking 0)::

    BENCH FAIL at 756000.0 ns: sync word 4 at drive cycle 20862: got 0d80000103ffb2f5, expected 6580000103ffb2f5

The estimator unit bench passes 3,840 of 3,840 items on the 1.3 RTL and
fails 47 periods on the 1.2 RTL, from the first miss at limit 0. Its new
``limit write`` scenario writes a limit of 1 at the second miss in the
cycle before the commit cycle (the period drops), in it and in the cycle
after it (the period holds with two misses and the next miss drops).

None of the mutants drawn by the sign-off falls in the miss-limit logic,
so four hand mutants of hs_estimator.sv were run through the bench: a
strict comparison, no saturation at 31, the 1.2 behaviour and a comparison
of the old count. Each is caught; the missing saturation only by
``miss_hold`` at its 32nd miss.

Sign-off of the sources
-----------------------

``signoff run signoff/hoist_sync_rel13.toml --only
lock,design,bench,mutants,coverage``: every group passed.

==================  ================  ================
Figure              Release 1.2       Release 1.3
==================  ================  ================
Mutants, all        86.7% (26 of 30)  86.7% (26 of 30)
Mutants, control    90% (18 of 20)    90% (18 of 20)
Lines               99.28%            99.86%
Branches            98.98%            99.62%
==================  ================  ================

The survivors are the six of release 1.2. The unit benches pass on the
1.3 sources (estimator 3,840, periphery 11, datapath 14), and so do the 27
model self-checks.

Not run
-------

- No top-level run places a ring write of LOOP in the commit cycle or next
  to it. The estimator's half of that rule is tested by the unit bench; the
  ring-to-register half is read from the RTL (the interface, Where
  requests meet). The model reads the limit at the estimator's load, a
  window of 10 to 260 cycles, so its cases keep such writes hundreds of
  cycles from a decision.
- The x-check bench's expected ID was changed and is run by ``make
  rel13-ownchecks`` (both x-check steps passed), not separately.
