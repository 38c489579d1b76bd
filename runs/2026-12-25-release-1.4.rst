Release 1.4 release run
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
2e97c34, with an empty build folder and an empty HOME, from 07:50 UTC. It
built releases 1.0 to 1.4 from the committed files and exited 0 after
8,730 s (146 minutes). The checkout stayed clean.

=====================  ============  ======  =======  ======  ======  ==========
Configuration          Verdict       Checks  Frozen   Goals   Record  Own checks
=====================  ============  ======  =======  ======  ======  ==========
``hoist_sync``         SIGNOFF PASS  30      -        5/5     19/19   pass
``hoist_sync-eco``     SIGNOFF PASS  31      7/7      11/11   19/19   pass
``hoist_sync-rel12``   SIGNOFF PASS  31      4/4      5/5     19/19   pass
``hoist_sync-rel13``   SIGNOFF PASS  31      15/15    13/13   19/19   pass
``hoist_sync-rel14``   SIGNOFF PASS  31      4/4      8/8     19/19   pass
=====================  ============  ======  =======  ======  ======  ==========

Each release also passed its floorplan check, the equivalence of its final
netlist with its RTL (EQUIVALENT for 1.1 to 1.4), every project check and
its twelve four-state runs. The 1.3 mask list gave Metal2, Metal3, Via1 and
Via2 and passed.

The sign-off of release 1.4 in that run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 94 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        39 of 39 items passed, 95 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 151 s
    PASS  exceptions   3 of 3 items passed, 151 s
    PASS  constrained  19 of 19 items passed, 151 s
    PASS  sdc          23 of 23 items passed, 153 s
    PASS  macros       15 of 15 items passed, 173 s
    PASS  frozen       4 of 4 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 290 s
    PASS  power        4 of 4 items passed, 301 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  rtl          7 of 7 items passed, 396 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  lvs          12 of 12 items passed, 542 s
    PASS  drc          3 of 3 items passed, 557 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-rel14: 31 passed; not applicable: rebuilt, levels, faults

The project checks of release 1.4 all passed::

    own-scan                 PASS scan shift: 9 chains, lengths [650, 650, 650, 650, 649, 649, 649, 649, 91], core spread 1
    own-clocks               PASS clock report: clk skew 0.149 ns, ring_clk skew 0.007 ns at the slow corner, within 0.15 ns
    own-utilization-final    PASS L utilization of final.def: 0.4947 of the L core (at most 0.7)
    own-broadcast            PASS broadcast record: 256 nets, longest routed 2500 um, worst slack 0.980 ns
    own-latency              PASS latency and sync update: read latency proved, sync_update_cycles 95 (limit 250)
    own-mutants              13 passed, 0 failed
    own-spares-rel14         spares: PASS 42 groups (42 complete), registers within 187.3 um of a complete group, revision 0x04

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
=======  ===================

Release 1.4's figures are those of its record run at a05add7 (power
25.505 mW, setup +0.407 ns, hold +0.129 ns), and the record compared all
19 equal.

``make rel14-views`` in the same checkout then wrote the views of release
1.0 and of release 1.4 (GDS, LEF, Liberty of the three corners, netlist,
SPEF, SDC of both modes), each checked, in 194 s. Fresh timing sessions on
the 1.4 views alone read the same worst setup slack as the sign-off at the
slow corner. The 1.4 abstract equals release 1.0's in all 175 pins and the
outline. The antenna figures of 170 pins differ, as they follow the wiring
inside, so the chip's antenna check must read the 1.4 abstract.

The release DRC of each configuration left out the kit's extra rules
("this is a release of over 10,000 cells"), as in the earlier release
runs. The record run of a05add7 ran them on the same 1.4 layout and passed.
The routing check notes that nets with a non-default rule were held to the
LEF's spacing, not to that rule's, which is the open item of the release
notes.

Two earlier release runs of release 1.4 declare nothing. The run of
9769fdb lost its log to a full disk (*Hoist-SYNC runs*, release 1.4
release run stopped by a full disk). The run of a10568e, started at 07:21
UTC on the same day, was ended with the working session during release
1.0's latency proof.

The commits after 2e97c34 add the lockstep check of releases 1.3 and 1.4
to ``make check`` (its files under tests/ and scripts/, a make include and
the check target), give release 1.4's latency proof the kit cell's gate
model (its formal patch and a self-test target, *Hoist-SYNC runs*, latency
proof with the clock gates of release 1.4) and change documents. They
change no RTL, testbench, constraint, setting or layout script. The
release run ran the earlier latency proof, whose gate model passed every
edge.
