Release 1.3 metal revision
==========================

Release 1.3 makes a miss limit of 0 hold tracking and reads ID 0x48530103.
It is drawn by ``make rel13-gds`` on the final database of release 1.2
(final DEF 7910299d...) with spare cells and revision ties only. The stage
is ``rel13/metal_eco.tcl``, the splice ``scripts/splice_nets.py`` and the
timing ``rel13/final.tcl`` (*Hoist-SYNC physical plan*, Metal-only
revision). The figures below are from the layout of commit 863f8b3 and
its sign-off, rebuilt unchanged since; the release run is in
*Hoist-SYNC runs*, Release 1.3.

Logic difference
----------------

Synthesis of the 1.3 RTL and a reading of the 1.2 netlist put the whole
difference at one net. In the fan-in of ``u_estimator.tracking`` the
``o21ai_1`` ``_37823_``, which reads bit 4 of the miss limit, drives the
comparison ``_01793_`` (misses after this period against the limit, with
0 taken as 1). Its only load is ``_37825_/A2``, whose output feeds the
tracking register and the sync word's tracking and bin fields. The fix
drives that pin with the comparison AND "the limit is not 0". Bit 2 of
the limit register resets to 1 and holds its complement (M1 of the design
review), so it enters through an inverter.

Spares used
-----------

All six gates come from group 23, the nearest complete group, found by
query (kind, free output, distance from ``_37825_``):

==========================  ==============  =========  ========
Spare                       Role            Kind       Distance
==========================  ==============  =========  ========
``spare_g23_inv_1_1``       bit 2 of limit  inv_1      20.1 um
``spare_g23_nor2_1_1``      bits 0, 1 zero  nor2_1     8.9 um
``spare_g23_nor2_1_2``      bits 3, 4 zero  nor2_1     10.8 um
``spare_g23_nand2_1_2``     bits 0-4 set    nand2_1    7.0 um
``spare_g23_o21ai_1_1``     drop, inverted  o21ai_1    18.2 um
``spare_g23_inv_1_2``       drop            inv_1      21.5 um
==========================  ==============  =========  ========

No spare flop was needed. Revision bit 0's net ``_12725_`` moved from
``u_tie_lo`` to ``u_tie_hi``, and the Metal2 keep-out moved to
``u_tie_lo``.

Nets changed
------------

18 nets change their connections. Nine are routed anew: the comparison
``_01793_``, revision bit 0's net ``_12725_``, the tie nets
``spare_g23_lo_2``, ``lo_7`` and ``lo_8``, which lose pins, and the six new
nets ``eco13_*`` between the gates. ``spare_g23_lo_3`` loses all four
loads and its wire, and ``_36231_``, the open net of the tie that bit 0
left, has none before or after. The five limit nets only gain a pin. Each
keeps its wiring whole and gets a branch from its driver (``eco13_branch0``
to ``4``), because four of them have Metal4 and Via3 wire. The sign-off
counts 17 nets routed again, 0 cells added, removed, resized or moved.

The router, with every other net held as special wiring, ended with no
violation on the routed nets and no antenna violation, so no jumper was
needed. Global routing of the 16 routed nets (741 um) left 0.0% of the die
over capacity. Its five reports of a short were the branches' joints with
their own nets at the drivers' Q pins. The stage took 5 s, the final
timing 4 s.

Layers changed
--------------

``make rel13-mask-list`` XORs the two GDS layer by layer:

====================  =========  ==========  ========
Layer                 GDS        Shapes      Area
====================  =========  ==========  ========
Metal2.drawing        10/0       396         80.0 um2
Via1.drawing          19/0       14          0.5 um2
Via2.drawing          29/0       54          1.9 um2
Metal3.drawing        30/0       79          45.0 um2
====================  =========  ==========  ========

Four masks are re-cut (Metal2, Metal3, Via1, Via2), one fewer than the
five allowed. Metal1 is unchanged, and no base layer or layer from Via3 up
differs. On a copy of the 1.3 GDS with one ``inv_1`` moved by 0.48 um the
list fails on Activ, GatPoly, Cont and pSD (130 s), and its self-test
fails a moved cell and a Metal4 shape on small layouts of kit cells.

Timing
------

============================================  ================  ================
Extraction                                    Setup (slow)      Hold (fast)
============================================  ================  ================
Flow, nominal RC (release 1.2 / 1.3)          +0.784 / +0.784   +0.114 / +0.114
Flow, capacitance x1.12 slow, x0.88 fast      +0.464 (1.3)      +0.118 (1.3)
Sign-off (release 1.2 / 1.3)                  +0.497 / +0.497   +0.104 / +0.104
============================================  ================  ================

The worst paths are those of release 1.2. The new path through
``_37825_/A2`` has +2.270 ns of setup and +0.609 ns of hold slack in the
flow at the sign-off's RC corners. Sign-off skew is 0.133 ns, as in
release 1.2.

Cause of the difference between the flow and the sign-off. Both extract
with the same rules file (IHP_rcx_patterns.rules) and the same via
resistances, and both use the same corners and Liberty. The rules file is
nominal only. The sign-off makes its maximum-RC corner by scaling the
extracted capacitance by 1.12, and its minimum-RC corner by 0.88. The flow
times the nominal extraction at both corners. Scaling the flow's own
extraction the same way moves its setup from +0.784 to +0.464 ns, within
33 ps of the sign-off's +0.497 ns, so the scale is the cause. The
remaining 33 ps, on the pessimistic side, lie between the router's
extractor and OpenROAD's, which the sign-off runs, and were not split
further. The next full-layer release should time and repair at the
sign-off's RC corners (release notes, For the next full-layer release).

Checked
-------

- The stage's own checks: every new shape of the routed nets on Metal1 to
  Metal3 or Via1 to Via2, no router violation on them, no antenna
  violation on them; the splice's checks (components equal, every held net
  with its 1.2 text and connections, every changed net present).
- The final stage on the spliced DEF: no wiring fault, no antenna
  violation on the whole layout.
- ``signoff run signoff/hoist_sync_rel13.toml --record`` at 226ac5e, on
  the layout built from 863f8b3's stage: SIGNOFF PASS, 30 checks, with the
  kit's extra DRC rules. Frozen 15 of 15, goals 13 of 13, equiv 6 of 6,
  DRC 3 of 3, LVS 12 of 12, antenna, gate simulation 24 of 24. Cells added,
  removed, resized and moved 0, nets routed again 17, skew 0.133 ns,
  32.35 mW, IR 0.04%. Mutants 86.7% / 90% (the same six survivors as in
  1.2), coverage 99.86% of lines and 99.62% of branches. It wrote the 17
  figures of ``hoist_sync-rel13`` to ``runs/signoff.csv``.
- ``make rel13-ownchecks``: scan shift through the 9 chains, the
  unknown-output checks, the clock report (0.136 ns), the L utilization,
  the broadcast record (equal to release 1.2's), the latency proof, the 13
  mutant proofs, the spare check (42 complete groups) and the scan check's
  self-test all passed. ``make rel13-sim-4state``: 12 of 12.
- ``make rel13-equiv``: the final netlist is equivalent to the 1.3 RTL.
- The spare check's self-test in its revision mode (four spoiled copies
  and a wrong revision byte fail).

Not checked
-----------

- No dynamic IR drop, EM or crosstalk analysis, as in release 1.2.
- The clock nets' wider spacing is held against new wires by a halo in the
  routing session. The sign-off holds nets to the LEF's spacing only, so
  nothing judges the rule's spacing on the final layout.
- The remaining 33 ps between the two extractors.
