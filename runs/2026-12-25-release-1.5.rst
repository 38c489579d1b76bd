Release 1.5 release run
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
71f3722, with an empty build folder and an empty HOME, from 18:05 UTC. It
built releases 1.0 to 1.5 from the committed files in 9,566 s (159
minutes). The checkout stayed clean. The run exited 2: the sign-off of
release 1.5 exited 1, and ``make signoff`` ran 1.5's floorplan check,
project checks and four-state runs after it and then failed with that
status, as the target is written to do.

=====================  ==============  ======  =======  ======  ======  ==========
Configuration          Verdict         Passed  Frozen   Goals   Record  Own checks
=====================  ==============  ======  =======  ======  ======  ==========
``hoist_sync``         SIGNOFF PASS    30      -        5/5     19/19   pass
``hoist_sync-eco``     SIGNOFF PASS    31      7/7      11/11   19/19   pass
``hoist_sync-rel12``   SIGNOFF PASS    31      4/4      5/5     19/19   pass
``hoist_sync-rel13``   SIGNOFF PASS    31      15/15    13/13   19/19   pass
``hoist_sync-rel14``   SIGNOFF PASS    31      4/4      8/8     19/19   pass
``hoist_sync-rel15``   SIGNOFF FAIL    24      4/4      4/8     14/14   pass
=====================  ==============  ======  =======  ======  ======  ==========

Releases 1.0 to 1.4 passed as in the release run of 1.4 (commit 2e97c34),
with the same figures, each with its floorplan check, the equivalence of its
final netlist with its RTL (EQUIVALENT for 1.1 to 1.4), every project check
and its twelve four-state runs; the 1.3 mask list gave Metal2, Metal3, Via1
and Via2 and passed.

Release 1.5
-----------

With ``--release`` the sign-off allows nothing open, so the items that
``signoff/pending`` lists for ``hoist_sync-rel15`` fail the run, and the
verdict is SIGNOFF FAIL where the record run without ``--release`` (commit
d7b624a) gave SIGNOFF OPEN. Every check that failed is one of those rows,
and each failure carries its row's reason in the log. No other check
failed. The sign-off of release 1.5 in that run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 21 s
    FAIL  bench        5 of 16 items passed, 23 s
    ERROR coverage     1 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 25 s
    ERROR mutants      0 of 1 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  crossings    5 of 5 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 71 s
    PASS  corners      12 of 12 items passed, 72 s
    PASS  slack        39 of 39 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 114 s
    PASS  constrained  19 of 19 items passed, 114 s
    PASS  exceptions   3 of 3 items passed, 114 s
    PASS  sdc          23 of 23 items passed, 116 s
    PASS  macros       15 of 15 items passed, 127 s
    PASS  frozen       4 of 4 items passed, 131 s
    FAIL  gatesim      2 of 24 items passed, 152 s
    ERROR power        0 of 1 items passed, 156 s
    ERROR ir           0 of 1 items passed, 156 s
    PASS  routing      6 of 6 items passed, 234 s
    PASS  rtl          7 of 7 items passed, 284 s
    PASS  lvs          12 of 12 items passed, 383 s
    PASS  drc          3 of 3 items passed, 393 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        4 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       14 of 14 items passed, 0 s
    figures: ... cell_area_um2=8.0082e+05 ... period_ns=6.667 setup_slack_ns=0.24622 hold_slack_ns=0.13126 ...
    SIGNOFF FAIL hoist_sync-rel15 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults

The failures, each with its open row:

- bench: 11 of the 12 runs fail (5 of 16 items pass); the first failures
  are those of the record run, for example the workload's sync word 1 at
  drive cycle 16851. Row: the locked cases count the ring's timing in
  cycles of the 7.5 ns clock.
- coverage and mutants: each needs every bench run to pass.
- gatesim: the synthesized and the final netlists fail the same 11 runs
  from every start state, with the RTL's first failures.
- power and IR: the workload run fails on the final netlist, so no
  activity is taken.
- goals: bench_sweep_cycles, sweep_margin_cycles, bench_sync_update_cycles
  and power_mw have no figure; cell_area_um2, the skew goal and the other
  two pass.

Figures of release 1.5 in this run, equal to the record run's: setup
+0.246 ns, hold +0.131 ns, skew 0.083 ns (bound 0.133), standard-cell area
800,822 um2 (limit 801,000), DRC and LVS clean, frozen table 4 of 4 against
release 1.2.

Its floorplan check passed (and its self-test failed its broken copy on the
notch and the macros, as it must), and its final netlist is EQUIVALENT to
its RTL. Its project checks all passed::

    own-scan                 PASS scan shift: 9 chains, lengths [685, 685, 685, 685, 685, 684, 684, 684, 91], core spread 1
    own-xcheck-rtl           PASS xcheck rtl: no unknown control output after reset, 768 profile words and 3 sync words known
    own-xcheck-netlist       PASS xcheck netlist: no unknown control output after reset, 768 profile words and 3 sync words known
    own-clocks               PASS clock report: clk skew 0.083 ns, ring_clk skew 0.005 ns at the slow corner, within 0.133 ns; no clock-path slew limit set
    own-utilization-placed   PASS L utilization of place.def: 0.4864 of the L core (at most 0.7)
    own-utilization-final    PASS L utilization of final.def: 0.5112 of the L core (at most 0.7)
    own-broadcast            PASS broadcast record: 256 nets, longest routed 2417 um, worst slack 1.339 ns
    own-latency              PASS latency and sync update: read latency proved, sync_update_cycles 94 (limit 250)
    own-mutants              13 passed, 0 failed
    own-spares-rel15         spares: PASS 43 groups (43 complete), registers within 187.0 um of a complete group, revision 0x05, 8 revision bits side by side in build/rel15/pnr/final.def

Its twelve four-state runs passed, at 7.5 ns: the four-state target puts
``+period_ns=7.5`` on every run, for release 1.5 as for the others, so they
run at the locked cases' clock and not at 6.667 ns. At 6.667 ns they would
meet the same cases as the bench. This is listed as a weakness.

Final layouts
-------------

The final DEFs are byte for byte those of the working builds and of the
earlier release runs:

=======  ===================
Release  Final DEF (sha256)
=======  ===================
1.0      99cad666...
1.1      bcf9a459...
1.2      7910299d...
1.3      2a3757c8...
1.4      7c1d6e85...
1.5      e6446eb7...
=======  ===================

Views
-----

``make rel15-views`` in the release checkout at 71f3722 wrote views whose
functional SDC clocks ``clk`` at 7.5 ns: the views target took each mode's
constraints from release 1.0's sign-off configuration, not from the
release's. Release 1.4's views had left out its data slew limit the same
way. Commit ae87b13 passes each full-layer release's own sign-off
configuration to the views. The release checkout was then brought to
ae87b13 (its other changes since 71f3722 are documents, the extraction
split and its script; no layout stage or sign-off input changed) and
``make rel14-views`` and ``make rel15-views`` ran in it:

=====================================  =====================  =====================
Views                                  1.4                    1.5
=====================================  =====================  =====================
``clk`` in the functional SDC          7.5 ns                 6.667 ns
Data slew limit in the SDC             1.0 ns                 0.85 ns
Own timing, func, slow: setup, hold    +0.407, +0.346 ns      +0.246, +0.369 ns
Own timing, func, fast: hold           +0.129 ns              +0.131 ns
Own timing, shift, slow: setup         +5.245 ns              +3.839 ns
Liberty arcs of 169 ports              within budget, 3       within budget, 3
                                       corners                corners
Abstract against release 1.0           175 pins and the       175 pins and the
                                       outline equal          outline equal
=====================================  =====================  =====================

The timing read from 1.5's views alone gives the sign-off's setup slack
(+0.246 ns). The antenna figures of 170 pins differ from release 1.0's, as
before. The release run's layouts, sign-off and checks do not read the
views.

Not run as a part of this run: the extraction split (``make
rel15-extraction-gap``) and the lockstep runs, which ``make check`` runs.
