Release 1.5 test cases counted for 6.667 ns
===========================================

The test cases place every ring command at a drive cycle and expect its
register or code store access inside a window of ``clk`` cycles. The
windows and the command spacing were counted for the 7.5 ns clock: an access
270 to 330 cycles after its frame starts, frames of 307 to 320 cycles and
commands 320 cycles apart. The ring clock stays at 50 ns in every release,
so at 6.667 ns a frame takes 345 to 360 cycles. Commands then queued behind
each other, the accesses fell outside the model's windows, and 11 of the 12
runs failed on release 1.4's RTL and on release 1.5's alike (*Hoist-SYNC
release notes*, Release 1.5).

Change
------

``rel15/patches/clock_ring.patch`` makes the model, the case generator and
the testbench count the ring's timing for the run's clock period. It
applies to release 1.4's sources ahead of release 1.5's own patches, and
to this checkout's model and testbench as well.

- The model takes the ring's windows in ns (a frame starts up to 52.5 ns
  after its command's cycle, takes 2,302.5 to 2,400 ns, and performs its
  access 2,025 to 2,475 ns after it starts) and converts them at the period
  with exact fractions, rounded outward. At 7.5 ns these are the old 0 to
  7, 307 to 320 and 270 to 330 cycles.
- The generator takes its command spacing (2,400 ns), the settling time
  after the preamble (3,000 ns) and the tail after the last access
  (5,250 ns) in ns. It has a ``--period-ns`` option, and its figures name
  the period where it is not 7.5 ns.
- The testbench rounds its half period down to whole picoseconds, the
  simulator's step, and counts the edges of its timed ring writes from it.
  It takes a ``ring_clk`` edge for such a write only 0.1 ns clear of the
  ``clk`` edges around it, because at 6.667 ns the two clocks drift across
  each other. Before this, ``int_len_latch`` counted its edges from the
  nominal 6.667 ns while the simulator ran a rounded half period, drifted
  by one picosecond a cycle (47 ns by edge 46,608) and wrote CTRL a ring
  cycle off. It was the one run that still failed with the new cases.

Release 1.5's model patch sets the period to 6.667 ns, so ``make
rel15-src`` writes its cases for that clock. The twelve runs, the samples
and strobes, the ring commands with their addresses, data and read checks,
and every check of the testbench are unchanged. Releases 1.0 to 1.4 keep
the committed cases at 7.5 ns.

Nothing is weaker
-----------------

``make rel15-cases-check`` copies this checkout's model and testbench,
applies the patch and runs the generator at 7.5 ns against
``tests/cases``::

    cases in tests/cases are up to date
    == cases: the same check on a copy with one spoiled byte in workload/prof.hex
    out of date: workload/prof.hex
    rel15-cases-check: PASS, 45 case files equal at 7.5 ns, and the spoiled copy fails

All 45 generated files are equal byte for byte. The folder's README, the
46th file, is not written by the generator. ``make rel15-bench-75`` writes
release 1.5's cases at 7.5 ns, checks that they equal release 1.4's in every
file but for the ID value, and runs release 1.5's RTL on them at 7.5 ns: 12
of 12 runs pass. It is one of release 1.5's project checks.

``make rel15-case-table`` compares the 6.667 ns cases with the 7.5 ns ones,
run by run, and fails if the sample and strobe words, the commands or their
order differ, or if fewer words are checked. On a copy whose workload run
reads its last register at another address it fails as it must. Lead is
the number of cycles added before the first sample, gaps the idle gaps
that changed length, shift the range by which command cycles moved,
performed the cycles from a command to its access in the model's middle
corner, and each word column gives the words checked and how many of them
changed.

================  =====  ====  ========  =====  =========  =========  =======  ====  =====
Case              Lead   Gaps  Commands  Moved  Shift      Performed  Profile  Sync  Reads
================  =====  ====  ========  =====  =========  =========  =======  ====  =====
change_back       2770   0     76        75     0..2810    341        512/0    11/0  2/0
change_est_off    2810   0     82        81     0..2930    341        1536/0   14/0  10/0
change_last       2810   0     72        71     0..2850    341        768/0    15/0  2/0
change_mid        2770   0     71        70     0..2810    341        768/0    10/0  2/0
change_overrun    2810   0     74        73     0..2850    341        768/0    9/0   4/0
change_page       2810   0     73        72     0..2890    341        768/0    11/0  3/0
change_single     2730   0     71        70     0..2770    341        2560/0   11/0  2/0
edge              1410   0     35        34     0..1410    341        1024/0   8/0   1/0
integrate64       1450   0     36        35     0..1450    341        256/0    64/0  1/0
miss_disable      2770   0     74        73     0..2810    341        1792/0   15/0  3/0
miss_hold         1610   0     48        47     0..1730    341        768/0    54/0  8/0
overrun           1450   0     41        40     0..1570    341        1024/0   12/0  5/0
periods           1450   0     41        40     0..1490    341        2304/0   9/0   2/0
ring              2010   1     108       107    0..3780    341..601   1280/0   12/0  30/0
short_traffic     1410   0     34        33     0..1320    341        768/0    3/0   0/0
track             1530   0     40        39     0..1570    341        4864/0   19/0  2/0
workload          1450   0     39        38     0..1570    341        512/0    10/0  4/0
zero              1490   0     39        38     0..1570    341        512/0    5/0   3/0
================  =====  ====  ========  =====  =========  =========  =======  ====  =====

The 18 cases check 22,784 profile words, 292 sync words and 84 register
reads, as at 7.5 ns, and not one expected word changed. The samples and
strobes are the same cycle for cycle from the first sample on, except in
``ring``, where the idle gap in which page 1 is loaded grew by 1,610 cycles.
Every case starts its samples 1,410 to 2,810 cycles later, because its
preamble loads one or two codes of 32 words each at 360 cycles a command.
This could not be avoided: at 6.667 ns the first sample of ``workload`` comes
77.35 us after the start, while its 35 preamble commands need at least
34 frames of 2,302.5 ns and an access of 2,025 ns, 80.3 us. Commands placed
against the samples keep their place, and their accesses come 38 cycles
later in the middle corner (341 cycles of 6.667 ns against 303 of 7.5 ns,
the same 2.27 us). The generator's nine timing corners agree on
every case, and every case's own expectations hold.

Results at 6.667 ns
-------------------

=================================  =======================  ====================================
Check                              Release 1.4 at 7.5 ns    Release 1.5 at 6.667 ns
=================================  =======================  ====================================
bench (sign-off)                   16 of 16                 16 of 16
lines covered                      99.857% (1,392/1,394)    99.857% (1,400/1,402)
branches covered                   99.478% (762/766)        99.481% (766/770)
mutants caught, all                86.667% (26 of 30)       86.667% (26 of 30)
mutants caught, control            90% (18 of 20)           90% (18 of 20)
gate-level runs                    24 of 24                 24 of 24
workload power                     25.50 mW                 28.15 mW (goal 32.35)
IR drop, VDD and VSS               -                        0.060% and 0.046% (limit 3%)
=================================  =======================  ====================================

Release 1.4's column is its record run. Release 1.5's is the sign-off of
``--only lock,design,bench,coverage,mutants,gatesim,power,ir`` and the record
run that followed, which gave the same figures. ``make lockstep-15`` now
runs release 1.4's sources with the same patch and its cases for 6.667 ns
beside release 1.5's, and requires every run to pass on both::

    verdicts: 0 runs fail on both releases with the same first failure, 12 pass on both
    verdicts: PASS, every run finished and has the same verdict on 1.4 and 1.5
    lockstep-15: PASS by transaction at 6.667 ns, profile transfers and sync words in the same clk cycles in 1.5, ...

Its self-test now makes a failing pair from passing logs where it needs one,
and shows that a matching pair of failures passes.

The power figure is the workload run's, which keeps three samples in eight
cycles: 56 MS/s at 150 MHz, above the specification's 50 MS/s. The
simulator ran ``clk`` at 6.666 ns, the rounded half period, and the
sign-off judged it against the mode's 6.667 ns.

The survivors are those of release 1.4, by the same numbers. Mutants 6, 10,
14, 32 and 93 are proved equal to the RTL from reset by the project's mutant
proofs (``make rel15-ownchecks``), so no test can catch them. Mutant 103
makes a waiting code store read run in a priming cycle: the data and the
window are the same, only five cycles sooner, which the specification leaves
free, so no run can tell it apart.

Four-state runs
---------------

The four-state runs of each release now run at its own period, and a run
passes only if its log states that period. ``make rel15-sim-4state`` passed
12 of 12 at 6.667 ns. One run given ``+period_ns=7.5`` ahead of the
target's period passed its testbench at 7.5 ns and was failed by the
target, as it must be::

    == four-state runs at 6.667 ns
    FAIL reset_start, see /tmp/crp/sim4bad/reset_start.log
    0 passed, 1 failed

Not checked
-----------

The cases' README in release 1.5's copy states the ns values, and the
committed README keeps the 7.5 ns cycle counts. The testbench's edge margin
of 0.1 ns was not varied. No run was made at a period other than 7.5 and
6.667 ns.
