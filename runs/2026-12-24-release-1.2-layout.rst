Release 1.2 layout record
=========================

Release 1.2 carries the function of release 1.1 on a new full-layer layout
with spare cells and a revision byte on tie cells (*Hoist-SYNC physical
plan*, Spare cells). Its sources are the 1.1 sources patched again by
rel12/patches (``make rel12-src``). It is synthesized with the release 1.0
script and laid out with release 1.0's outline, rows, blockages and pins,
copied from the 1.0 floorplan and pin databases, and with the 1.0 macro,
grid, placement, tree and routing stages. The stages of its own are the
floorplan and pin copies, the spare stage, the placement wrapper and the
clock skew repair in rel12/. Figures below come from ``make rel12-gds`` and
the whole sign-off ``signoff run signoff/hoist_sync_rel12.toml --record`` on
a clean checkout of commit 087b0bd (SIGNOFF PASS, 30 checks, with the kit's extra DRC rules; the run wrote the 17 figures of ``hoist_sync-rel12`` in ``signoff.csv``), and from ``make
rel12-ownchecks`` and ``make rel12-sim-4state`` on the same layout in the
working tree. The clean checkout and the working tree gave the same final
DEF (``7910299d...``).

Sources and synthesis
---------------------

The patches add ``hs_revision`` (a tie-high and a tie-low cell for each bit
of the ID's revision byte, the bit's net on one of them), set ID 0x48530102
in the RTL, model, testbench and x-check benches, and add the timed run
``change_est_off``. That run has the estimator track with one miss counted,
then clears ``est_enable`` and changes the code in one CTRL write: the model
writes the expected sync words and STATUS, NCO_FREQ and DELAY reads, which
show that the change clears tracking and misses and loads no word. With
the estimator's tracking and misses left alone at such a change, only this
run fails ("sync word 5 ... got 9ba9990141ffbfac, expected
1b80000141ffc93c"), while ``change_strobe`` passes both mutations. The bench
keeps 12 slots.

Synthesis keeps all 16 tie cells (41,334 cells, 39,085 logic cells, 18
ties). The netlist solves to a die 0.96 um wider than the frozen one, so the
release 1.0 floorplan stage would stop on it; release 1.2 copies the 1.0
floorplan instead and starts at 46.02% of the L.

Spare cells
-----------

The spare stage reads the 5,286 placed registers after scan stitching and
finds anchors for 170 um: 38 anchors reach 181 um, 43 reach 170 um. Each of
the 43 groups is a block of 25 cells on free sites next to its anchor, held
FIRM, with every input on a tie of its group (430 ties of 1 to 4 inputs).

====================================  ==============================
Figure                                Value
====================================  ==============================
Groups, each with every kind          43
Spare cells                           1,075 (645 gates, 430 ties)
Spare area                            11,859 um2
Share of scan-swapped standard cells  1.7% (of 683,773 um2)
Share of final standard cells         1.5% (of 765,243 um2)
Utilization of the L, start           46.02%, 46.53% with spares
Utilization of the L, placed / final  48.05% / 49.58%
Largest register distance             181.3 um (bound 200 um)
Widest group (width + height)         28.6 um
Revision bits side by side            8 of 8
====================================  ==============================

The spare check (``scripts/check_spares.py``) passed on the placed and the
final layout, and ``tests/scripts/spares_bad.sh`` showed it failing on a
group without an ``a21oi_1``, a spare clock pin moved onto a design net, a
register moved into the notch corner (1,370.6 um) and a revision tie moved
out of its row. Every spare survived placement, the tree, both repairs,
antennas and fill, and no spare or revision cell moved after the spare
stage.

The placement stage of release 1.0 stops on unclocked registers, and the
spare flops' clock is a tie. Release 1.2's placement wraps that check: it
leaves out the 43 ``spare_g*`` flop clock pins, counts every other listed
item and every item that a warning announces, and fails on any other. With
one functional flop's clock pin cut (``u_regs.cfg_kp[0]``), the stage
stopped ("44 pins of spare flops left out, 5 other items").

Clock tree
----------

The tree is built by the release 1.0 script. The first routed 1.2 tree had
148 ps of skew by the clock report and 153 ps by the sign-off's figure,
against the plan's 150 ps bound. The earliest flops were the correlator's
ungated registers, 90 ps before the mean, and the latest the registers of
the sample bank channels. A lower aim for the tree builder (50 or 40 ps
instead of 80 ps, in a scratch run) left the routed skew at 148 ps. The
clock skew repair stage now times the extracted tree after the routed
repair and puts a ``buf_1`` ahead of each leaf whose flops come over 50 ps
early, which touched 30 leaves::

    before: 5195 flops of clk, late arrival 1.244 to 1.400 ns, mean 1.339, skew 0.155 ns
    leaves delayed: 30
    after: 5195 flops of clk, late arrival 1.287 to 1.400 ns, mean 1.341, skew 0.113 ns

Timing against release 1.0
--------------------------

==========================  ============  ============  =====================
Figure                      Release 1.0   Release 1.2   Bound
==========================  ============  ============  =====================
Setup slack, slow           +0.778 ns     +0.497 ns     at least 0
Hold slack, fast            +0.119 ns     +0.104 ns     at least 0
Shift mode setup / hold     +4.97 /       +4.42 /       at least 0
                            +0.119 ns     +0.104 ns
Clock skew, sign-off        0.140 ns      0.133 ns
Clock skew, own report      0.135 ns      0.136 ns      at most 0.15 ns
Port skew, sign-off         0.072 ns      0.069 ns      at most 0.5 ns
Power, workload             32.18 mW      32.35 mW
Static IR drop              0.05%         0.04%         at most 3%
Standard-cell area          748,538 um2   765,461 um2
Scan chains (core)          5 x 649,      3 x 650,      within one flop
                            3 x 648       5 x 649
DRC, LVS, antennas          clean         clean
==========================  ============  ============  =====================

Setup is 281 ps below release 1.0's. The worst path runs from the sample
buffer's read register ``row_data[146]`` into ``stage_q[2][9]`` of lag
tree 4. Two ``xnor2_1`` gates of its adder drive 61 and 63 fF of wire, each
with about 0.8 ns of slew. The router times this path at +0.784 ns, the same
as release 1.0's worst path, and the sign-off's maximum-RC extraction adds
0.29 ns to it. In release 1.0 the lag trees' adders were placed closer to
their stage registers, and the worst path was a short-wired Kalman path
that both timers see alike. A routed repair with a 0.3 ns setup margin
changed nothing, because the router sees the path above that margin. Hold
is 15 ps below release 1.0's, after the clock skew repair (+0.114 ns
before it).

Global routing left 203 gcell edges over the adjusted capacity by 398
tracks, 0.1% of the die above 100%, at the west end of a sample bank
channel. Detailed routing ended with no violation.

What else was run
-----------------

``make rel12-ownchecks`` passed every step on the final layout: scan shift
through all 9 chains (the spare flops left out by name), the unknown-output
checks of the RTL and the synthesized netlist, the clock report (136 ps),
the L utilization of the placed and final layouts, the broadcast record
(*Hoist-SYNC broadcast record*, the copy generated from the 1.2 layout: 256 nets, longest routed
1,991 um), the read latency proof with the sync update of 95 cycles, the
13 mutant proofs (survivors 6, 10, 14, 32 and 94 proved, 105 listed) and
the spare check. ``make rel12-sim-4state`` passed the 12 four-state runs.
The equivalence of the placed netlist with the 1.2 RTL passed (eqcheck
EQUIVALENT, registers free), and so did the sign-off's own equivalence and
RTL comparison of the final netlist. The sign-off's frozen check held the
ports, pins, pin order and outline to release 1.0's final layout. The
sign-off's mutant check gave 86.7% and 90% in control logic, as release
1.1, and coverage 99.3% of lines and 99.0% of branches.

Not checked
-----------

- The kit's extra DRC rules in the release run, which leaves them out at
  this size. The record run above ran them.
- A metal fix with the spares or the revision ties was not drawn. The
  revision change was judged from the layout: the pairs abut and Metal2 is
  kept clear over each unused tie.
- Dynamic drop, electromigration and crosstalk, as for releases 1.0 and 1.1.
