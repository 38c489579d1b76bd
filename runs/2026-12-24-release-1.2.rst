Release 1.2 sign-off: three releases from one clean checkout
============================================================

This is the release run of release 1.2. A clean clone of commit e97f4a1,
with an empty build folder and an empty home folder, ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from rtl/ and flow/ to GDS and signed it off, built
the release 1.1 ECO on its routed database and signed that off, then
patched the sources for release 1.2, synthesized them, laid them out to GDS
with the spare cells and signed that off. Each release then had its
floorplan check, its project checks and its four-state runs. It exited 0
after 82 minutes 13 seconds on 15 cores, and the checkout was still clean
afterwards (``git status`` empty). The commits after e97f4a1 change the
unit benches, CI and documents only.

Release 1.0 and release 1.1
---------------------------

::

    signoff run signoff/hoist_sync.toml --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/hoist_sync_eco.toml --release
    PASS  frozen       7 of 7 items passed, 227 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-eco: 31 passed; not applicable: rebuilt, levels, faults

The 19 recorded figures of both came out equal, so their recorded figures
stand (1.0: setup +0.778 ns, hold +0.119 ns, 32.18 mW; 1.1: +0.772 ns,
+0.119 ns, 32.22 mW). The routed repair now runs through tools/ and the
final DEFs are the same as before. The ECO's frozen table and feed points
matched, its netlist was equivalent to the patched RTL, and every project
check and the twelve four-state runs of each release passed.

Release 1.2
-----------

The 1.2 layout was the same as that of the record run of 087b0bd (final
DEF ``7910299d...``). Its feed points matched the committed ones, and its
final netlist was equivalent to the 1.2 RTL in the project's equivalence
job.

::

    signoff run signoff/hoist_sync_rel12.toml --release
    PASS  slack        39 of 39 items passed, 100 s
    PASS  clocks       16 of 16 items passed, 156 s
    PASS  frozen       4 of 4 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 312 s
    PASS  rtl          7 of 7 items passed, 388 s
    PASS  ir           2 of 2 items passed, 435 s
    PASS  lvs          12 of 12 items passed, 518 s
    PASS  drc          3 of 3 items passed, 528 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-rel12: 31 passed; not applicable: rebuilt, levels, faults

The recorded figures came out equal: setup +0.497 ns, hold +0.104 ns,
32.35 mW, 765,461 um2 of standard cells. The frozen check held the ports,
pins, pin order and outline to release 1.0's final layout.

The floorplan check passed with its self-test, leaving the 43 spare flops
out of the scan coverage by name. Every project check of release 1.2
passed::

    own-scan                 PASS scan shift: 9 chains, lengths [650, 650, 650, 649, 649, 649, 649, 649, 91], core spread 1
    own-xcheck-rtl           PASS xcheck rtl: no unknown control output after reset, ...
    own-xcheck-netlist       PASS xcheck netlist: no unknown control output after reset, ...
    own-clocks               PASS clock report: clk skew 0.136 ns, ring_clk skew 0.004 ns at the slow corner, within 0.15 ns; ...
    own-utilization-placed   PASS L utilization of place.def: 0.4805 of the L core (at most 0.7)
    own-utilization-final    PASS L utilization of final.def: 0.4958 of the L core (at most 0.7)
    own-broadcast            PASS broadcast record: 256 nets, longest routed 1991 um, worst slack 0.784 ns
    own-latency              PASS latency and sync update: read latency proved, sync_update_cycles 95 (limit 250)
    own-mutants              13 passed, 0 failed
    own-spares               spares: PASS 43 groups, registers within 181.3 um, 8 revision bits side by side ...

The twelve four-state runs of the 1.2 bench passed (12 passed, 0 failed).

``make rel12-views`` in the same checkout wrote the views of release 1.0
and then those of release 1.2 from its own database: the GDS with the L on
189/4 and an empty notch, the abstract (obstructions equal the L, nothing
on TopMetal2, pins on their edges, 885 checks), the netlist, the SPEF and
timing model of each corner, each model in a session of its own, and the
constraints of both modes. A neighbour placed in the notch routed to the 21
notch pins with no violation, the views read back without a warning in
fresh sessions (func slow +0.497 ns setup, fast +0.104 ns hold), and every
Liberty arc met its budget. Its last step, the comparison of the 1.2
abstract with 1.0's, failed::

    FAIL abstract: 170 differences in pins or outline

The pins' shapes, layers, directions and order and the outline were equal.
What differed were the antenna figures that the abstract gives for 170
pins, which follow the wires and gates inside the block and so belong to
each layout. The comparison (``scripts/compare_abstract.py``, commit after
this run) now holds the shapes, directions and outline and prints the
antenna differences as a note. On the same two abstracts it gives::

    note: the antenna figures of 170 pins differ, such as clk; ...
    abstract: pins and outline equal to the released abstract

and its self-test still fails on a moved pin and on another outline. The
chip's antenna check must read the 1.2 abstract.

Not checked in this run
-----------------------

- The kit's extra DRC rules, which the sign-off leaves out of a release of
  over 10,000 cells, and metal density. The record run of 087b0bd ran the
  extra rules on the same 1.2 layout and passed (1,527 s).
- A metal fix drawn with the spare cells or the revision ties.
- Dynamic drop, electromigration and crosstalk; the abstracts in a
  chip-level placer.
