Releases 1.6 and 1.7 declared
=============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` ran on a clean clone
of commit 55a6f7e, with an empty build folder and an empty HOME, from 20:52
UTC on 2026-12-26. It built releases 1.0 to 1.7 from the committed files,
two releases side by side, in 14,144 s (236 minutes) and exited 0. The
checkout stayed clean.

=====================  ==============  ======  =======  ======  ======  ==========
Configuration          Verdict         Passed  Frozen   Goals   Record  Own checks
=====================  ==============  ======  =======  ======  ======  ==========
``hoist_sync``         SIGNOFF PASS    30      -        5/5     19/19   pass
``hoist_sync-eco``     SIGNOFF PASS    31      7/7      11/11   19/19   pass
``hoist_sync-rel12``   SIGNOFF PASS    31      4/4      5/5     19/19   pass
``hoist_sync-rel13``   SIGNOFF PASS    31      15/15    13/13   19/19   pass
``hoist_sync-rel14``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
``hoist_sync-rel15``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
``hoist_sync-rel16``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
``hoist_sync-rel17``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
=====================  ==============  ======  =======  ======  ======  ==========

Each release also passed its floorplan check, the equivalence of its final
netlist with its RTL, every project check and its twelve four-state runs.
The 1.3 mask list gave Metal2, Metal3, Via1 and Via2 and passed. Every
final DEF is byte for byte that of the working builds: 1.0 99cad666, 1.1
bcf9a459, 1.2 7910299d, 1.3 2a3757c8, 1.4 7c1d6e85, 1.5 e6446eb7, 1.6
77fbb560 and 1.7 7cbbee93.

Release 1.7
-----------

With ``--release`` nothing may be open, and ``signoff/pending`` is empty::

    PASS  frozen       4 of 4 items passed, 249 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  lvs          12 of 12 items passed, 702 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-rel17: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the record run: setup +0.450 ns, hold +0.116 ns,
786,773 um2, 27.819 mW, sweep 1,053 cycles, update 94 cycles. Its project
checks::

    own-clocks               PASS clock report: clk skew 0.098 ns, ring_clk skew 0.006 ns at the slow corner, within 0.133 ns; ...
    own-latency              PASS latency and sync update: read latency proved, sync_update_cycles 94 (limit 250)
    own-mutants              11 passed, 0 failed
    own-spares-rel17         spares: PASS 41 groups (41 complete), registers within 188.2 um of a complete group, revision 0x07, ...
    own-probes-rel17         rel17-probes: PASS, every run passes with the design probes

The scan shift, both unknown-output checks, both utilization checks and the
broadcast record passed as well.

Its twelve four-state runs ran at 6.667 ns and passed.

Release 1.6 passed in the same way (SIGNOFF PASS, 31 checks, record 19 of
19, every project check, 12 four-state runs), so it is signed off as well.
It keeps the fault that release 1.7 repairs (*Hoist-SYNC design review*,
G8).

Views
-----

Once releases 1.0 and 1.7 had passed their sign-off in the run, ``make
views`` (release 1.0) and ``make rel17-views`` ran in the same checkout
beside it and passed::

    lef: 885 passed, 0 failed
    views: 21 nets routed from the neighbour to the block's notch pins, no violation, none outside the notch and the pins
    read: func slow_1p08V_125C, worst setup slack +0.450 ns, worst hold slack +0.348 ns
    liberty: every arc of 169 ports within its budget at 3 corners, clock-to-output ordered slow > typ > fast
    abstract: pins and outline equal to the released abstract

``make rel16-views`` was not run.

Beside the run
--------------

``.ci/run`` on another clean clone of 55a6f7e, with an empty HOME, passed
19 of 19 checks in 79 minutes, running beside the release run for its first
80 minutes. The two ran with other work on the machine, so the release
run's time is not that of two jobs alone.
