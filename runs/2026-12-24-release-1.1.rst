Release 1.1 sign-off: both releases from one clean checkout
===========================================================

This is the release run of release 1.1. A clean clone of commit cd99fbb,
with an empty build folder and an empty home folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from rtl/ and flow/ to GDS, signed it off, ran the
floorplan check, every project check and the four-state runs on it, then
patched the sources for release 1.1, built the ECO on the routed release
1.0 database, and signed that off with its own configuration and the same
project checks. It exited 0 after 52 minutes 41 seconds on 15 cores, and
the checkout was still clean afterwards (``git status`` empty). Commit
cd99fbb adds the timed bench run ``change_strobe`` to the 77f04a0 layout's
sources (*Code change testbench runs*, Timed run change_strobe); the
layout is the same.

Release 1.0
-----------

::

    signoff run signoff/hoist_sync.toml --release
    PASS  slack        39 of 39 items passed, 87 s
    PASS  clocks       16 of 16 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 188 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  lvs          12 of 12 items passed, 511 s
    PASS  drc          3 of 3 items passed, 531 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 19 recorded figures of release 1.0 came out equal, so its recorded
figures stand as they are: setup +0.778 ns, hold +0.119 ns, 32.18 mW, clock
skew 0.140 ns at sign-off. The floorplan check (with its self-test), the
scan shift through the nine chains, the unknown-output checks of the RTL
and the netlist, the clock report (0.135 ns against 0.15 ns), the L
utilization, the broadcast record (256 nets, 2,519 um, +1.108 ns, figures
equal to the committed record), the read-latency proof (1,001 s), the sync
update figure (95 cycles), the mutant proofs (13 passed) and the twelve
four-state runs all passed.

Release 1.1
-----------

The ECO stage reported the figures of *Release 1.1 ECO on the routed
release 1.0 layout*:
50 registers changed, 187 cone cells copied, 213 cells added with six scan
flops, 124 dead cells swept. Its frozen table matched the committed one,
the feed points matched, and the ECO netlist was EQUIVALENT to the patched
RTL in the project's equivalence job.

::

    signoff run signoff/hoist_sync_eco.toml --release
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        39 of 39 items passed, 123 s
    PASS  frozen       7 of 7 items passed, 205 s
            note: placement: frozen.except allows 124 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 428 s
    PASS  lvs          12 of 12 items passed, 582 s
    PASS  drc          3 of 3 items passed, 606 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-eco: 31 passed; not applicable: rebuilt, levels, faults

==========================  ============  ============  =====================
Figure (this run)           Release 1.0   Release 1.1   Goal of 1.1
==========================  ============  ============  =====================
Cells added / removed       -             213 / 124     474 each
Cells moved / resized       -             0 / 0         0 moved
Nets routed again           -             598           964 (2%)
Setup slack, slow           +0.778 ns     +0.772 ns     +0.728 ns
Hold slack, fast            +0.119 ns     +0.119 ns     +0.069 ns
Clock skew, sign-off        0.140 ns      0.137 ns
Clock skew, own report      0.135 ns      0.131 ns      0.15 ns
Power, workload             32.18 mW      32.22 mW
Static IR drop              0.05%         0.05%         3%
Lines / branches covered    99.3 / 99.0%  99.3 / 99.0%
Mutants, all / control      90.0 / 90.0%  86.7 / 90.0%
Core scan chains            5 x 649,      4 x 649,
                            3 x 648       4 x 650
==========================  ============  ============  =====================

The 19 recorded figures of release 1.1 (``runs/signoff.csv``, written by
the sign-off of 77f04a0) came out equal. The release 1.1 floorplan check,
scan shift through all nine chains, the unknown-output checks of the
patched RTL and the ECO netlist, the clock report, the mutant proofs on the
patched sources (13 passed: 6, 10, 14, 32 and 94 proved; 105 listed) and
the twelve four-state runs of the 1.1 configuration, ``change_strobe``
among them, passed.

Views
-----

``make eco-views`` in the same checkout, after the sign-off, wrote the
views of release 1.0 (``build/views``) and then those of release 1.1 from
the ECO database (``build/eco/views``), and compared the two abstracts::

    release 1.0: lef: 885 passed, 0 failed
    release 1.0: read: func slow_1p08V_125C, worst setup slack +0.778 ns, worst hold slack +0.369 ns
    release 1.1: gds: notch holds no shape or label on any of 33 layers
    release 1.1: lef: 885 passed, 0 failed
    release 1.1: read: func slow_1p08V_125C, worst setup slack +0.772 ns, worst hold slack +0.369 ns
    release 1.1: read: func fast_1p32V_m40C, worst setup slack +2.714 ns, worst hold slack +0.119 ns
    release 1.1: liberty: every arc of 169 ports within its budget at 3 corners, clock-to-output ordered slow > typ > fast
    175 pins, outline POLYGON 0.000 0.000 2211.840 0.000 2211.840 691.740 1216.320 691.740 1216.320 1383.480 0.000 1383.480 ;
    abstract: pins and outline equal to the released abstract

Each corner's timing model was written in a session of its own.

Not checked in this run
-----------------------

- The kit's extra DRC rules, which the sign-off leaves out of a release of
  over 10,000 cells, and metal density. The record runs ran the extra rules
  and passed: 6df706b on the release 1.0 layout, and 77f04a0 (1,459 s) on
  the ECO layout built there, whose 19 recorded figures this run matched.
- Dynamic drop, electromigration and crosstalk; the abstracts in a
  chip-level placer.
- Mutant 105 survives in both releases, and no run can observe the rule
  that the first swept period after a core reset is not a code change
  (*Hoist-SYNC release notes*, Release 1.1).
