Release 1.4 release run, stopped by a full disk
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
9769fdb, with an empty build folder and an empty HOME, from 04:51 UTC. It
built and signed off releases 1.0 to 1.3 as before and then release 1.4.
About two and a half hours in, the machine's disk filled up with the
working folders of earlier experiments, and every write from then on was
lost: the log ends in the middle of release 1.4's spare check, and the
line that holds the run's exit status was never written. The run
therefore declares nothing. The folders were cleared (60 GB free) and a
new release run of a10568e was started at 07:21 UTC.

What the log holds up to the point where it stops:

=====================  ============  ======  =======  ======  ======  ==================
Configuration          Verdict       Checks  Frozen   Goals   Record  Own checks
=====================  ============  ======  =======  ======  ======  ==================
``hoist_sync``         SIGNOFF PASS  30      -        5/5     19/19   pass
``hoist_sync-eco``     SIGNOFF PASS  31      7/7      11/11   19/19   pass
``hoist_sync-rel12``   SIGNOFF PASS  31      4/4      5/5     19/19   pass
``hoist_sync-rel13``   SIGNOFF PASS  31      15/15    13/13   19/19   pass
``hoist_sync-rel14``   SIGNOFF PASS  31      4/4      8/8     19/19   cut off
=====================  ============  ======  =======  ======  ======  ==================

Releases 1.0 to 1.3 also passed their floorplan checks, equivalence, project
checks and four-state runs. For release 1.4 the floorplan check passed, its
final netlist was equivalent to its RTL, and its final DEF equals the
working build's (7c1d6e85...; release 1.2 7910299d..., release 1.3
2a3757c8...). Its project checks had got as far as the spare check, whose
log stops after the kinds of the 42 groups. Its mutant proofs, the summary
of its project checks and its four-state runs are not in the log.

Not run as a part of this run: the views. ``make rel14-views`` in the
working build wrote the 1.4 views, whose abstract equals release 1.0's in
all 175 pins and the outline (the antenna figures of 170 pins differ).
