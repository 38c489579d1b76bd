Release 1.5 declared
====================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
0bd8bb6, with an empty build folder and an empty HOME, from 23:02 UTC on
2026-12-25. It built releases 1.0 to 1.5 from the committed files in
9,486 s (158 minutes) and exited 0. The checkout stayed clean.

=====================  ==============  ======  =======  ======  ======  ==========
Configuration          Verdict         Passed  Frozen   Goals   Record  Own checks
=====================  ==============  ======  =======  ======  ======  ==========
``hoist_sync``         SIGNOFF PASS    30      -        5/5     19/19   pass
``hoist_sync-eco``     SIGNOFF PASS    31      7/7      11/11   19/19   pass
``hoist_sync-rel12``   SIGNOFF PASS    31      4/4      5/5     19/19   pass
``hoist_sync-rel13``   SIGNOFF PASS    31      15/15    13/13   19/19   pass
``hoist_sync-rel14``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
``hoist_sync-rel15``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
=====================  ==============  ======  =======  ======  ======  ==========

Each release also passed its floorplan check, the equivalence of its final
netlist with its RTL (EQUIVALENT), every project check and its twelve
four-state runs. The 1.3 mask list gave Metal2, Metal3, Via1 and Via2 and
passed. Every final DEF is byte for byte that of the working builds: 1.0
99cad666, 1.1 bcf9a459, 1.2 7910299d, 1.3 2a3757c8, 1.4 7c1d6e85 and 1.5
e6446eb7. Release 1.5's RTL, netlist and layout are those of the release
run at 71f3722; only its test cases and testbench changed (*Hoist-SYNC
runs*, release 1.5 test cases counted for 6.667 ns).

Release 1.5
-----------

With ``--release`` nothing may be open, and ``signoff/pending`` is empty.
The sign-off of release 1.5::

    PASS  bench        16 of 16 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 172 s
    PASS  power        4 of 4 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 259 s
    PASS  ir           2 of 2 items passed, 331 s
    PASS  lvs          12 of 12 items passed, 396 s
    PASS  drc          3 of 3 items passed, 407 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-rel15: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the record run at 02d4146: setup +0.246 ns,
hold +0.131 ns, 800,822 um2, power 28.153 mW, sweep 1,053 cycles, update
94 cycles. Its project checks::

    own-latency              PASS latency and sync update: read latency proved, sync_update_cycles 94 (limit 250)
    own-mutants              13 passed, 0 failed
    own-spares-rel15         spares: PASS 43 groups (43 complete), registers within 187.0 um of a complete group, revision 0x05, ...
    own-bench-rel15-7.5      rel15-bench-75: PASS, release 1.5's RTL passes the twelve runs at 7.5 ns

Its twelve four-state runs ran at 6.667 ns and passed::

    == four-state runs at 6.667 ns
    ...
    12 passed, 0 failed

Release 1.5 is signed off. The views written at ae87b13 stand, because its
layout did not change.

Not run
-------

The views were not written again in this run, and ``make check`` is not
part of it (CI ran it on a clean clone of 279cf14: 17 of 17 in 18 minutes).
