Miss limit written in the commit cycle: top-level bench runs
============================================================

The specification says the estimator reads ``LOOP.miss_limit`` in the cycle
in which it commits a period, the cycle before that period's sync word is
valid. A write made before that cycle decides the period, and a later one
decides the next period. The interface's table (Where requests meet) says a
ring write in the deciding cycle leaves the decision to the old limit. Until
now only the estimator unit bench's ``limit write`` scenario placed a write in
that cycle, and it drives the estimator's limit input directly. The record of
the miss limit bench left the ring-to-register half untried at the top level
(2026-12-24-miss-limit-bench.rst, Not run). ``tests/loop/hoist_sync_loop_tb.sv``
now does that through the register ring, on the release 1.3 sources of
247f625 (``build/rel13/src``), in the four-state simulator of tools/README.rst.

What the run does
-----------------

The bench loads a 512-chip LFSR code as code 0 and turns capture and the
estimator on. It then plays five periods, one sample every third cycle. Two
signal periods have their peak at bin 100: the first acquires and the second
updates (lock 1). Three periods of zeros follow and miss. The miss limit is
at its reset value of 4, and the bench writes it to 2 through the ring so that
the core performs the write in the commit cycle of period 3, the second
miss. With the old limit that period keeps tracking with 2 misses. Period 4,
the third miss, must then end tracking under the new limit, where the old one
would have kept it. Each sync word (lock, track, bin, seq, misses) and STATUS
after periods 2, 3 and 4 are checked, and LOOP is read back as 0x2FB.

The bench finds the cycle itself. Period 0's sync word loads 2682 edges after
its strobe, so its commit cycle ends at that edge. Period 2 must show the same
distance before the write is sent. A LOOP write of the reset value, taken at
a known ``ring_clk`` edge, shows that the core performs a ring write in the
cycle that ends at the fourth ``clk`` edge after the update edge. The strobe
of period 2 is delayed by 5 cycles, so that a ``ring_clk`` edge lands the
write on the edge at which period 3 commits (edge 20718). A landing check then
requires ``u_regs.write_loop`` and ``u_estimator.at_commit`` in the same
cycle, and every internal commit on the edge before ``sync_valid``. These
hierarchical references serve only the alignment and that check. The
outcome is judged on the outputs alone.

::

    make loop-commit                                # 1.5 s a run, two runs
    make loop-commit LOOP_SRC=build/rel14/src LOOP_DIR=build/loop14
    make loop-commit-selftest                       # 2.2 s, three runs

Results
-------

=========================================  ======  ==============================================
Run                                        Result  What failed
=========================================  ======  ==============================================
1.3 RTL, write in the commit cycle         PASS    16 of 16 checks
bad RTL (``tests/loop/bad_commit.patch``)  FAIL    period 3 and 4 sync words and STATUS (4 of
                                                   16); the write landed in the commit cycle
1.3 RTL, write one cycle before            FAIL    period 3 and 4 sync words and STATUS, and the
                                                   landing check (5 of 16)
1.3 RTL, write one cycle after             FAIL    the landing check alone (1 of 16)
1.3 RTL, one before, ``+follow_shift``     PASS    16 of 16: period 3 ends tracking (new limit)
1.3 RTL, one after, ``+follow_shift``      PASS    16 of 16: as a write in the commit cycle
=========================================  ======  ==============================================

On the 1.3 RTL::

    [117101.2 ns] loop-commit: LOOP write 000002fb to be taken by the ring_clk edge at 155355.6287 ns and performed in the cycle of edge 20718
    [157631.2 ns] loop-commit: ok    period 3 sync word 59000000c4000000: lock 0 track 1 bin 100 seq 3 misses 2 (expected ...: second miss decided with the old limit 4, so tracking holds)
    [168003.8 ns] loop-commit: ok    period 4 sync word 0000000106000000: lock 0 track 0 bin 0 seq 4 misses 3 (expected ...: third miss decided with the new limit 2, so tracking ends; ...)
    [172380.6 ns] loop-commit: ok    write landed in the commit cycle: LOOP write in the cycle of edge 20718, period 3 commit in the cycle of edge 20718, at_commit 1 in the write's cycle
    loop-commit: 16 passed, 0 failed
    LOOP PASS

The bad RTL passes the LOOP write through to the estimator in the cycle of
the write (``cfg_miss_limit = write_loop ? cmd_wdata[12:8] : held``). The simulator
exits with 1::

    [157631.2 ns] loop-commit: FAIL  period 3 sync word 00000000c4000000: lock 0 track 0 bin 0 seq 3 misses 2 (expected lock 0 track 1 bin 100 seq 3 misses 2: ...)
    [162030.6 ns] loop-commit: FAIL  STATUS 00000202 after period 3: tracking 0 lock 0 misses 2 bin 0 (expected tracking 1 lock 0 misses 2 bin 100)
    [172380.6 ns] loop-commit: ok    write landed in the commit cycle: LOOP write in the cycle of edge 20718, period 3 commit in the cycle of edge 20718, at_commit 1 in the write's cycle
    loop-commit: 12 passed, 4 failed
    LOOP FAIL

The moved writes fail as the specification says they must. One cycle before,
the new limit decides period 3 (the same words as the bad RTL), and the
landing check fails (``commit in the cycle of edge 20719``). One cycle after,
the specification gives the outputs of a write in the commit cycle, so every
output check passes and only the landing check fails (``commit in the cycle
of edge 20717``). With ``+follow_shift`` the checks take the specification's
outcome for the moved cycle, and both runs pass. That checks the other side
of the boundary, where a write one cycle before the commit cycle decides the
period.

Weaknesses
----------

- A write in the commit cycle and one after it give the same outputs, as the
  specification requires. The claim that the write landed in the commit
  cycle therefore rests on the hierarchical landing check
  (``u_regs.write_loop``, ``u_estimator.at_commit``), not on the outputs.
- The timing assumes a fixed distance from the strobe to the commit for a
  fixed input timing. Period 2 must agree with period 0 before the write,
  and period 3's commit must land on the predicted edge.
- One limit change is tried: 4 to 2, lowered, at the second miss. A write of
  0 in the deciding cycle (the release 1.3 change), a raised limit, and a
  write during an update period (lock 1) are not tried.
- The bad RTL is one kind of fault, a write-through in hs_regs. A hand
  mutant that latches the limit in the estimator at its decide step, 75
  cycles early, passes the default run. Only the ``+follow_shift`` run with a
  write one cycle before the commit cycle fails it (period 3 keeps tracking,
  4 of 16 checks). ``make loop-commit`` therefore runs that write too, and
  requires it to pass. That mutant was tried by hand and is not in the
  self-test.
- The bench runs in the four-state simulator only. It lints in Verilator 5.046 (one ZERODLY
  warning), but it has not been run there, and the sign-off does not run it.

Release 1.4
-----------

The bench takes any revision of release 1.3 or later (ID 0x485301 with a
revision byte of 3 or more). On the release 1.4 sources both runs of
``make loop-commit`` pass, 16 of 16 checks each.
