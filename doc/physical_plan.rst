Hoist-SYNC physical plan
========================

Hoist-SYNC is laid out as one flat block, ``hoist_sync``, in IHP SG13G2.
Its outline is an L: the die is the bounding box, and its upper-right
corner is a notch that holds a neighbouring block. The notch is 0.45 W wide
and 0.5 H tall, and it holds no shape of this block: no rows, cells, wires,
pins or supply straps. The core clock ``clk`` runs at 7.5 ns at the slow
corner (1.08 V, 125 C), or 6.667 ns in releases 1.5 to 1.7 (Release 1.5
at 150 MHz), and hold is also met at the fast corner.

You build the layout with ``make place`` (through placement, scan and
repair) or ``make gds`` (to the merged GDS). Every step reads
``flow/settings.tcl``, where the settings are grouped by stage. Each stage
keeps its database in ``build/pnr`` and reruns only when its script, its
own settings or an earlier stage change.

Outline
-------

The outline is sized from the netlist that placement starts from: the
synthesized netlist with every flop already swapped for its scan twin and
the nine scan-out buffers in, before any buffering or repair. The scan flops
are 14.5 to 16.3 um2 larger than the plain ones, so with 5,280 flops the
scan swap adds about 77,000 um2 to the synthesized 605,201 um2.

Utilization is standard-cell area plus macro area over the L-shaped core,
and it starts at 46%. Rows stop one core margin short of the die edges and
of both notch edges, so the notch takes exactly 0.45 W by 0.5 H out of the
core rectangle. With W = 1.6 H, core margins m\ :sub:`x` = 10.08 um and
m\ :sub:`y` = 11.34 um, the core area of the L is::

    A(H) = (1.6 H - 2 mx) (H - 2 my) - 0.225 * 1.6 H^2

and H is the positive root of A(H) = (cells + macros) / 0.46. Both sides
are then rounded up to the site grid (0.48 um by 3.78 um), and the notch
corner to the nearest grid point.

The scan swap runs as the first layout stage, and the floorplan stage
measures its database and solves the outline from it, so no area is typed
into the settings. The outline was frozen at RTL freeze (commit 43a0828) as
``frozen_die_width`` and ``frozen_die_height``, and the floorplan stage fails
if the netlist solves to another outline. The floorplan check then holds
the starting utilization of the floorplan stage's DEF to 46% within one
point. On the earlier outline of 2130.72 by 1334.34 um, which was sized
from the synthesized netlist before scan, the same check reads 49.5% and
fails.

=================================  ======================
Quantity                           Value
=================================  ======================
Standard-cell area, scan-swapped   682,138 um2
SRAM area (seven macros)           371,783 um2
Die (W x H)                        2211.84 x 1383.48 um
Die area                           3,060,036 um2
Notch corner (x, y)                1216.32, 691.74 um
Core area of the L                 2,293,797 um2
Starting utilization               45.95%
=================================  ======================

The figures are those of the floorplan stage (``build/pnr/reports/floorplan.rpt``)
in the whole sign-off run recorded in *Hoist-SYNC runs*.

Memories
--------

=================  ==========================  ===  ====================
Use                Macro                       No.  Size (um)
=================  ==========================  ===  ====================
Sample buffer      RM_IHPSG13_1P_64x64         4    784.48 x 64.36
Code store         RM_IHPSG13_1P_256x16        1    236.8 x 118.78
Profile banks      RM_IHPSG13_1P_256x48        2    596.48 x 118.78
=================  ==========================  ===  ====================

Every macro has its signal pins on one long edge and its supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) upright on Metal4. The clock-to-output
at the slow corner is about 5.3 ns, so every read lands in a register placed
at the macro's pins with no logic between.

Regions and macros
------------------

The floorplan follows the data flow. Samples enter on the notch's inner
edge, are assembled into rows in the upper arm's east column, and are
written into the four sample banks in the upper arm's west part. The read
bus turns down at the inner corner into the lower arm, where the lag trees,
accumulators and code window sit in the centre. The profile banks sit on
the south edge, the register file, ring and code store in the west, and
the estimator with the sync word register in the east under the notch.

All SRAM pins lie on one edge, so each macro faces its logic.

==============  =====  ==========================  ============
Use             Count  Place                       Orientation
==============  =====  ==========================  ============
Sample banks    4      upper arm, west, stacked    R0
Profile banks   2      south edge, centre          MX
Code store      1      south-west corner           MX
==============  =====  ==========================  ============

The sample banks are stacked at a pitch of 39 rows (147.42 um). Each bank
(64.36 um tall) faces down into a channel of about 80 um, which holds its
read, write-data and address registers.

The placer would pull the read registers towards the lag trees, which read
them, and leave the SRAM's 5.3 ns read to cross the channel and the bank
below (0.14 ns of setup slack was left on the first run of this outline).
Before global placement the layout therefore puts the register of every
``A_DOUT`` pin, 368 in all, in the two rows beside the pin edge of its SRAM,
under its pin, and holds it there while the rest is placed. The broadcast
from those registers is then repeated instead. The stack needs 577 um, so H must
be at least 1155 um. With a lower outline, the banks are paired face to
face (R0 over MX) around two shared channels instead. The profile banks
leave an 80 um gap between them for the profile port pins. Rows are cut
8 um beside and 2 um above and below each macro, which keeps the core
grid's via stacks clear of the SRAM straps.

The read bus is 256 bits wide and runs from the channels to the farthest lag
tree, about 2.1 mm. Each tree compresses the broadcast bits in the cycle in
which they arrive, so no tree registers the raw row, and one spare pipeline
edge is kept for a repeater register on the broadcast. The routed length
and slack of every broadcast net are in *Hoist-SYNC broadcast record*.

Pins
----

Signal pins are on Metal3 on vertical edges and on Metal4 on horizontal
edges, two tracks apart.

==============================================  =================================================
Pins                                            Edge
==============================================  =================================================
``smp_i``, ``smp_q``, ``smp_valid``             notch inner edge (x = 0.55 W), centred on the upper arm
``clk``, ``rst_n``, ``period_strobe``,          south, in the gap between the profile banks
``prof_*``
``sync_valid``, ``sync_word``                   east edge of the lower arm
``ring_*``, ``scan_en``, ``test_mode``,         west edge of the lower arm
``scan_in``, ``scan_out``
``VDD``, ``VSS``                                TopMetal1 straps
==============================================  =================================================

Power grid
----------

The standard cells take their supply from Metal1 rails, which join the
TopMetal1 straps through via stacks. The TopMetal1 straps are 6 um wide and
run vertically at a pitch of 100 um for each net. They are the block's
supply pins, and the chip feeds them where its TopMetal2 straps
(horizontal, 200 um pitch) cross them. Each SRAM has its supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) upright on Metal4. Metal5 straps, 2 um
wide at a 16 um pitch, cross them and join the TopMetal1 straps above.
TopMetal2 belongs to the chip and carries nothing of this block.

Metal5 straps over the rows would cut the rail via stacks off, so Metal5
carries supply only over the SRAMs. The static drop is checked in the last
stage with the chip's feed points as the only sources. The grid is designed
for 1.5% and must stay within 3%.

Clocks
------

============  ============  ==========  ============  ===========================
Clock         Port          Functional  Scan shift    Relation
============  ============  ==========  ============  ===========================
Core          ``clk``       7.5 ns      50 ns         drives every SRAM
Ring          ``ring_clk``  50 ns       50 ns         asynchronous to ``clk``
============  ============  ==========  ============  ===========================

Uncertainty is 225 ps for setup and 50 ps for hold in both modes, with 5%
on-chip variation, early and late. The tree of ``clk`` starts at its south
pin and keeps the kit's fanout limit of 8. The SRAM clock pins are balanced
with their read registers. The ring domain has its own small tree.

The only crossings are the ring's request toggle and held frame into
``clk``, and the acknowledge toggle and held read data back into
``ring_clk``. Each is bounded by one core period, because the held frame and
data are stable for at least two cycles of the receiving clock when they are
sampled.

Clock gates are wrapped ``sg13g2_slgcp_1`` cells whose test enable is
``scan_en``. They gate the correlator outside the sweep and its drain, the
estimator while idle, the front-end pipeline on sample valid, and the
register file and profile port when idle.

Each clock has its own tree, built from its port with at most eight loads
on a buffer. After the tree is built, the constraints are read again so
that port budgets follow it, and setup and hold are repaired at both
corners with a hold margin of 0.1 ns. Hold in shift mode is repaired in a
stage of its own with the shift constraints alone, because ``clk`` and
``ring_clk`` run in step there while their trees differ by about 0.7 ns.
After detailed routing, a repair stage times the extracted wires at both
corners, repairs what misses with the same margins and routes the changes.

Skew bound
~~~~~~~~~~

Skew is taken from the setup budget of a path whose capture clock comes
early, and from the hold budget of one whose capture clock comes late.

- Hold. At the fast corner a scan flop's clock-to-output is at least
  0.135 ns and its hold time is -0.09 to -0.10 ns. A direct link between
  two flops (a scan chain link) therefore meets the 50 ps hold uncertainty
  and 5% variation on both clock paths (about 30 ps each at 0.6 ns of
  latency) up to about 120 ps of skew without a delay cell. The fast
  corner's tree has 45% of the slow corner's latency, and its skew follows,
  so that is about 270 ps at the slow corner.
- Setup. The period is shared between the 225 ps of uncertainty, the skew
  and the path. The SRAM read (5.47 ns clock-to-output with variation, and
  0.47 ns of setup at the read register on the slow ``A_DOUT`` edge) leaves
  1.3 ns, but the logic paths were synthesized against the whole period
  less the uncertainty, so every ps of skew comes out of their slack. The
  sign-off holds the port registers within 2% of the period of the mean
  arrival, and the same share is given to the whole tree.

The bound is therefore 150 ps at the slow corner (2% of 7.5 ns), set by
setup and well inside the hold side's 270 ps. It is measured midway between
early and late arrival, over every flop and SRAM clock pin, and the clock
report of ``make signoff`` fails above it (``clock_skew_bound`` in the
layout settings).

The SRAM clock pins are balanced with their registers. An SRAM whose clock
came late would add to the 0.36 to 0.39 ns of hold that its inputs ask for
at the fast corner, and take time from its 5.3 ns read.

The first tree on this outline had 195 ps of skew. Its clusters joined
registers of neighbouring sample bank channels, and the wires between them
had to run round the bank in between, 3 to 5 times their placed length,
because an SRAM blocks Metal1 to Metal4 and Metal5 runs only horizontally.
Each channel's registers and its bank's clock pin are therefore put on a
clock buffer of their own at the channel's east end before the tree is
built, so no tree net crosses a bank. The tree builder stops near its own
aim and routing adds about 50 ps, so it aims at 80 ps. The routed tree then
has 134.5 ps of skew, with 1.29 ns of mean insertion delay at the slow
corner (*Hoist-SYNC runs*, clock tree record).

Release 1.2 builds its tree with the same script, but its routed tree came
out at 148 ps by the clock report and 153 ps by the sign-off's figure. The
earliest flops were the correlator's ungated registers, 90 ps before the
mean, and the latest the sample bank channels' registers. Release 1.2
therefore has a clock skew repair stage after the routed repair. It times
the extracted tree and puts a ``buf_1`` ahead of each leaf buffer of ``clk``
whose flops arrive more than 50 ps before the mean, unless that would make
them the latest of the tree, legalizes the new buffers alone, routes the
changed nets and repairs timing again. It delays 30 leaves and leaves the
tree at 136 ps (*Hoist-SYNC runs*, release 1.2 layout record).

Release 1.4 has 37 more clock gates, and its routed tree came out at
207 ps on the flow's extraction. The latest registers sit behind the new
gates of the sample buffer, whose branches are deeper than the free ones.
Release 1.2's leaf delays took it to 167 ps only, and they delayed the
launch of setup-critical paths. Release 1.4 therefore evens the routed tree
out with the router's own tree repair, aimed at 110 ps and judged by skew
alone, which leaves 150 ps on the flow's extraction. The sign-off reads the
tree at its slow RC corner, where the wire capacitance is 1.12 times the
flow's, and there the tree spread 177 ps. The stage therefore measures each
register's latency as the constraints' helper does (midway between early
and late) on the final extraction scaled to that corner, and puts a
``buf_1`` ahead of each leaf whose registers come more than 125 ps before
the latest, unless that makes them the latest or a path that they launch
has less than 0.55 ns of setup slack. In release 1.4 it delays 237 leaves
and takes the measure from 169 to 128 ps. The sign-off reads 138 ps, and
the clock report 149 ps on the same scaled extraction. The last repair
then aims at a setup slack of 0.65 ns on the flow's nominal extraction,
since the sign-off's slow RC corner takes up to 0.25 ns more from the
broadcast paths into the lag trees (*Hoist-SYNC runs*, release 1.4 power
record).

Scan
----

Every flop is a scan flop. The flops are swapped in the first layout stage,
ahead of the floorplan, and the chains are stitched by location after the
first global placement.
There are nine chains:

=======  ============  ==========================================
Chain    Clock         Length
=======  ============  ==========================================
0 to 7   ``clk``       the core flops, balanced within one flop
8        ``ring_clk``  the ring flops
=======  ============  ==========================================

No chain mixes clocks. A synchronizer's first stage (in ``hs_sync_2ff``
and ``hs_reset_sync``) is always followed in its chain by its own second
stage, so no chain ends on it and its output reaches no other flop. Each
``scan_out`` is driven by a buffer from the last flop of its chain, and
``scan_en`` gets a buffer tree in placement repair.

Spare cells
-----------

Releases 1.0 and 1.1 hold no spare cells. Release 1.2 has the function of
release 1.1 and is laid out again on all layers, with the same outline,
floorplan, macros, pins, grid and clock plan, and it adds spare cells so
that a later fix can be made in metal alone. Such a fix changes only
Metal1 to Metal5 and Via1 to Via4. TopMetal1 carries the supply pins, and
the base layers and contacts stay as they are.

Each group holds the cells below. The kinds are the most used functions of
the synthesized netlist (AND-OR-invert, inverter, flop, OR-AND-invert,
XNOR, NAND and NOR lead it) and what a register fix of this block needs: a
scan flop with reset, two-input NAND, NOR, XOR and XNOR, a two-to-one mux
and AND-OR-invert gates, inverters and buffers, in the drives that
synthesis and repair use.

==================  =====  ======================
Cell                Count  Area of the count (um2)
==================  =====  ======================
``sdfrbpq_1``       1      63.5
``nand2_1``         2      14.5
``nor2_1``          2      14.5
``xor2_1``          1      14.5
``xnor2_1``         1      14.5
``a22oi_1``         1      10.9
``mux2_1``          1      18.1
``a21oi_1``         1      9.1
``o21ai_1``         1      9.1
``inv_1``           2      10.9
``buf_2``           1      9.1
``buf_4``           1      14.5
``tielo``           9      65.3
``tiehi``           1      7.3
Group               25     275.8
==================  =====  ======================

Every spare input is on a tie cell of its own group, and a tie drives at
most four inputs, so a fix cuts one short wire and no tie net leaves its
group. The flop's clock, data and scan inputs are on a tie-low cell and its
active-low reset on a tie-high cell, so its clock and reset are held
inactive. Outputs stay open.

Groups follow the registers. Every register must lie within 200 um
(Manhattan, between cell centres) of a group that holds every kind,
measured to the group's farthest cell. The wire of such a connection has a
delay of a few ps at the slow corner, but its load of about 35 fF costs a
``_1`` gate about 0.2 ns, so a fix drives a long wire from the group's
``buf_4``. The groups are placed so that every register lies within
170 um of a group's anchor. A group is a block of four rows, 19.2 um wide,
whose farthest cell lies about 17 um from its anchor, and the remaining
13 um are kept for registers that legalization and repair move (up to
30 um in release 1.0, from global placement to the final layout).

The spare stage runs after scan stitching and before detailed placement.
It reads the placed registers and finds the fewest anchors that keep every
register within 170 um: centres from a farthest-point start, refined to the
minimax centre of their registers in rotated coordinates, and then moved
onto the register from which the farthest register of the same group is
nearest, so that no anchor lies under an SRAM or in the notch. The count
rises until the radius holds. On the placed registers of release 1.2
(5,286 flops), 38 anchors reach 181 um and 43 reach 170 um, so release 1.2
has 43 groups: 11,859 um2, or 1.7% of the 683,773 um2 of scan-swapped
standard cells and 1.5% of the 765,243 um2 of the final layout. They raise
the utilization of the L from 46.0% to 46.5% before placement.

Each group is put as one block on the free legal sites nearest to its
anchor, clear of SRAM halos, cut rows, other groups and the notch, and is
held there (FIRM), so detailed placement moves other cells round it.
Every spare gate and tie and every tie net is marked dont_touch, so repair
and buffer removal leave them. The spare flops are left free, because a
tree builder may stop on a dont_touch flop. They survive because no stage
removes a flop: their clock is on a tie net, which no tree reaches, and
their output has no net, so repair has no path through them. They are
inserted after the chains are stitched, so no chain takes them. The figures of the
release 1.2 layout are in *Hoist-SYNC runs*, release 1.2 layout record.

A fix that uses a spare flop connects its clock to a leaf of the clock tree
of the right gated domain that has fewer than eight loads, and its reset to
that domain's reset. It must then meet the 150 ps skew bound (Skew bound
above), and the flop stays outside the scan chains. A new wire that breaks
the antenna rule is mended with a jumper to a higher metal layer, because
no diode can be added without the base layers.

Revision byte
~~~~~~~~~~~~~

Bits 7:0 of the ID register come from tie cells. Each bit has a tie-high
and a tie-low cell, and the bit's net is on one of them. The spare stage
puts the two cells of each bit side by side on free sites nearest to where
global placement put the used one, holds them there, and keeps Metal2 free
of other wires over the unused cell. A metal revision then moves the bit's
net to the other cell with a change in Via1 and Metal2 over the pair. The
cells are ``u_regs.u_revision.g_bit[N].u_tie_hi`` and ``u_tie_lo``, and they
are marked dont_touch with the bit's net.

Names
~~~~~

Spare cells are named ``spare_gNN_KIND_I`` and their ties
``spare_gNN_tielo_I`` and ``spare_gNN_tiehi_I``, on nets
``spare_gNN_lo_I`` and ``spare_gNN_hi_I``. The floorplan check and the
scan shift check leave the spare flops out of the chains by this name, and
say so in their reports. Equivalence and the four-state runs need no
exception, because no output depends on a spare.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

Release 1.3 is drawn on the final database of release 1.2 by the stage
``rel13/metal_eco.tcl``. Every cell keeps its place and master, and only
Metal1 to Metal3 and Via1 to Via2 change, so the chip re-cuts at most five
masks. The stage finds every object by query and stops on anything it does
not find exactly once.

The comparison of ``misses`` with the miss limit is the gate in the fan-in
of the tracking register that reads bit 4 of the limit register. Its one
load is moved to the comparison gated with "the limit is not 0", built from
six spare gates of the nearest complete group (group 23, 7 to 22 um from
that load)::

    limit_2    = inv(Q of cfg_miss_limit[2])     the register resets to 1 and holds the complement
    zero_01    = nor2(limit0, limit1)
    zero_34    = nor2(limit3, limit4)
    set_0134   = nand2(zero_01, zero_34)
    drop_n     = o21ai(set_0134, limit_2, compare)
    drop       = inv(drop_n)                     to the comparison's old load

A register that resets to 1 is built as one that resets to 0 and holds the
complement, which synthesis marks in its name (``$_DFFE_PP1P_``), so the
stage takes its Q net only for a role marked as the complement. Revision
bit 0 moves from its tie-low to its tie-high cell, and the Metal2 keep-out
moves with it to the cell that is now unused.

Routing
^^^^^^^

The nets whose connections change are routed in a session of the patched
database in which every other net's wiring is turned into special wiring,
which the router neither moves nor routes again. Nets of the clock tree
keep their wider spacing there as a halo round their held shapes. The
routers' top layer stays Metal5, because a net with wire above the top
layer would be routed anew, and the routed nets are held to Metal2 and
Metal3 by net (pins are reached in Metal1). A net that loses a pin (the
comparison, four tie nets of group 23, revision bit 0's net) is routed
anew. A net that only gains a pin keeps its wiring whole and is joined by a
branch from its driver: four of the five limit nets have Metal4 and Via3
in their wiring, which must not change, and a branch from the driver
reaches diffusion through Metal1 to Metal3 alone, so it needs no diode.
The router calls the branch's overlap with its own net's wire at the
driver's pin a short between two nets, and the stage counts those joints
apart from violations. The routed wiring is then spliced into the text of
release 1.2's DEF (``scripts/splice_nets.py``), so every held net keeps
its release 1.2 statement byte for byte. The layout has no metal fill, only
filler cells, so there is no fill to redo.

Release 1.4 keeps this plan and adds an antenna diode (``antennanp``,
1.44 by 3.78 um) to each group, so that a metal fix with a long new wire
has a diode at hand where a jumper can't serve. Its input is on a tie-low
cell of the group like every spare input. On release 1.4's placed
registers 42 groups keep every register within 187.3 um of a complete
group, and the spares take 1.5% of the standard cells.

Spares left
^^^^^^^^^^^

The 200 um rule holds the spare plan of release 1.2. Once a revision takes
spares, their group is no longer complete and the registers round it lie
farther from one, so from release 1.3 on the spare check reports the
distance to the complete groups that remain and does not hold it. After
release 1.3, 42 groups are complete. 120 registers lie over 200 um from
one, the farthest 270.0 um (``u_regs.cfg_int_len[5]``), and a fix there
drives its long wire from a ``buf_4``. Group 23 keeps a ``sdfrbpq_1``, a
``nand2_1``, the ``xor2_1``, ``xnor2_1``, ``a22oi_1``, ``mux2_1``,
``a21oi_1``, ``buf_2`` and ``buf_4``, each still on its ties, and its
tie-low ``spare_g23_tielo_3`` now drives nothing.

The spare stage's report (``spares.rpt``) gives "cells a group" as 15: it
counts the gates. With its ten ties a group holds 25 cells.

Power
-----

Release 1.4 keeps the function of release 1.3 and cuts its workload power.
Release 1.3 takes 32.35 mW on the workload at the typical corner by the
sign-off's power check (10 periods, 30,604 cycles). The figures below come
from that run and from ``scripts/power_breakdown.py``, which splits the
sign-off's instance power by unit and reads the clock pins' activity.

==============  =====  =====
Part            mW     Share
==============  =====  =====
Registers       16.00  49.5%
Clock tree       7.18  22.2%
Logic            6.24  19.3%
SRAMs            2.94   9.1%
==============  =====  =====

The registers take half of the power, and most of it is the clock pin. A
register that receives every clock edge takes about 5 uW however rarely its
data change. In release 1.3, 1,420 registers receive every edge and take
7.9 mW. Most of them load on a known condition: the sample buffer's lane
and held-row registers (512 bits) a few times a row, its read-row
registers (256 bits) after each of the 1,024 reads of a period, and the
ring's command and read data, the code store's request, the sweep's delay
words and measures and the shadow NCO and delay words a few times a
period. The sample buffer's three words alone take 4.33 mW. Over
all registers of ``clk``, 52.4% of the clock edges are gated off by the
nine gates of release 1.0.

The SRAMs are not the large part. The four sample banks take 2.59 mW
(8%). Each makes exactly the fewest accesses a period, 32 row writes and
1,024 sweep reads, and the profile banks make exactly their 256 writes and
the reads of accumulation and read-out. The code store reads 1,012 words a
sweep where 1,010 would do, which costs about 10 pJ a period. An SRAM
takes no internal power in a cycle without an enable, so its idle clock
costs only its pin load on the tree.

Measures
~~~~~~~~

Each register word that loads on a known condition gets a clock gate
(``hs_clock_gate``, test enable on ``scan_en``) whose enable is exactly
that condition, and its multiplexer goes. The register then loads in the
same cycles as before and holds its value otherwise.

======================================  =======  =====  ==============  ===========
Registers                               Bits     Gates  Edges before    Saving (mW)
======================================  =======  =====  ==============  ===========
Sample lanes, a gate a lane             256      16     100%            1.1
Held row, a gate a bank                 256      4      100%            1.1
Read row, a gate a bank                 256      4      100%            0.8
Correlator holding bank                 288      1      35%             0.4
Ring command and read data              74       2      100%            0.3
Sweep delay words, measures, counters   171      7      100%            0.6
Code store request, shadow words        74       3      100%            0.3
Clock tree behind the new gates                                         1.4
The new gates' own clock pins                                           -0.2
Total                                            37                     5.8
======================================  =======  =====  ==============  ===========

The read row loads only in the cycle after a bank read (``read_done``),
which is the cycle in which ``row_valid`` rises, so no reader sees a row
that was not read. Outside reads the row holds, and the lag trees'
broadcast inputs stop toggling with it. The held row loads on
``hold_load`` only, one cycle before the write that takes it. The
estimate takes 4.5 uW a register for a gated-off edge and 1.3 uW a sink of
the tree, from the release 1.3 figures. The 37 gates add about 1,140 um2.

Not taken:

- SRAM enables: they are already set only on accesses whose data are used.
- Operand isolation of the lag trees: the gated read row holds their
  inputs outside reads already.
- Gates for each front-end stage on its own valid bit: the pipeline's gate
  is open in 45% of cycles because it opens on any stage's valid bit.
  A gate a stage would save about 0.8 mW, but each stage carries the
  strobe's side information too, and the change is left for a later release.
- Downsizing and the tree's buffers: setup has 0.12 ns over the target in
  release 1.3, and the tree follows the gates.

A gate's enable is checked for setup at the gate's clock pin against the
next rising edge, which reaches the gate earlier than its registers by the
gated branch's insertion delay. The gated branches come out deeper than
the free ones, and a routed repair evens the tree out (Skew bound).

Data slew
---------

Release 1.4 limits the slew of every data pin to 1.0 ns. The slow corner's
delay tables have their last points at 0.64, 1.26 and 2.51 ns of input
slew, and its setup tables at 0.52, 1.26 and 2.51 ns, so above 1.26 ns
both are interpolated over 1.24 ns, and a slower edge is timed by a
coarse line. The limit keeps every data edge
below 1.26 ns with room for the sign-off's 12% of added wire capacitance at
the slow corner, and an edge of 1.0 ns is 13% of the period. Release 1.3
has 442 data pins over 1.0 ns (worst 1.92 ns on a lag-tree stage input) at
the sign-off's corners, and the layout's repair sizes or buffers those
nets. Clock pins keep the tree's own slew aim (150 ps at the typical corner).

Release 1.5 at 150 MHz
----------------------

Release 1.5 runs release 1.4's function on a 6.667 ns core clock (150 MHz)
in the same outline, pins, floorplan, grid and spare plan. Release 1.6
repairs three faults of its register ring and code store, and release 1.7
one more of the ring's reset. Both are laid out with this plan, its stages
and settings unchanged. The sweep of
1,053 cycles then takes 7.0 us of each 10.24 us period at 50 MS/s. The ring
clock, the scan clocks and the port budgets keep their values in
nanoseconds, because the neighbours' timing does not scale with this
block's clock. The constraints are ``constraints/hoist_sync_rel15_*.sdc``,
and the layout is release 1.4's stages with ``rel15/settings.tcl``.

Timing classes
~~~~~~~~~~~~~~

The plan starts from release 1.4's RTL and layout stages timed at 6.667 ns
(*Hoist-SYNC runs*, release 1.4 at 150 MHz). No endpoint fails. The table
gives each class's margin on that layout, timed by the flow on its
extraction scaled to the sign-off's slow RC corner, and what holds it. The
sign-off's own worst path is in the code window class, +0.207 ns from
``u_code_store.window[0]`` into lag tree 7, 23 ps below the flow's figure.

==============================  =======  ===================================================
Class                           Slack    Holds because
==============================  =======  ===================================================
SRAM read data                  +0.42    capture register in the two rows at the pins
                                         (below), the only class that repair can't help
SRAM inputs                     +3.41    address and data registers in the bank channels
Broadcast into the lag trees    +0.37    repeaters on the 256 bits, sized by the repair
Code window into the lag trees  +0.23    the window's 23 bits are buffered to the 8 trees
Per-lag accumulation            +0.49    one 18-bit add and its select, as in release 1.0
Clock-gate enables              +1.33    enables are register outputs or one gate level
Profile read-modify-write       +0.47    captured read, add and clamp in separate cycles
Estimator and divider           +0.33    iterative, one step a cycle
Front end, sweep and registers  +0.37    the rotator's products are registered before the
                                         interpolator, one multiplier a cycle
Ports                           +0.68    registers at the pins, budgets in nanoseconds
==============================  =======  ===================================================

The broadcast and the code window lose most of the shorter period, because
both end in the lag trees' first compression stage after a long wire: a
row bit crosses from the bank channels at the inner corner into the lower
arm, and a window chip from the code store in the west, before about
fifteen gates of negation and compression. On release 1.5's first layout
without a new stage the sign-off's worst path was a broadcast net at
+0.020 ns (``row_data[83]`` into lag tree 4, 1.9 ns of it in wire and
repeaters), and these two classes held the worst path in every layout of
the 1.4 RTL at 6.667 ns.

Release 1.5 therefore takes the read pipeline's one spare edge. A repeater
register of the 256-bit row and the 23-bit code window (``REPEAT_BROADCAST``
of ``hoist_sync``, 279 registers behind the correlator's clock gate) sits
ahead of the trees, and the placer puts it among them, since they are all
its loads. The long wire then has a whole cycle to itself, and the trees
start from registers beside them. Laid out with the same settings, the two
classes rose from -0.01 and +0.10 ns to +0.61 and +0.35 ns on the flow's
extraction at the sign-off's slow RC corner, and the sign-off's worst path
from +0.020 to +0.342 ns. An earlier pair of layouts, with the data slew
repaired to 0.85 ns, gave +0.170 and +0.196 ns. The registers and their
repair add about 27,000 um2. With the tree's channel buffers and the 0.75 ns
data slew aim, the final layout holds 800,822 um2 of standard cells against
the 801,000 um2 limit, after the last repairs aim 0.4 ns above the target
instead of release 1.4's 0.65 ns (*Hoist-SYNC runs*, release 1.5 layout).

=====================================  ========  =========================================
Count                                  1.5       Limit
=====================================  ========  =========================================
Read latency, address to accumulator   6 edges   6 (the spare edge is used)
Sweep at P = 8                         1,053     1,056 (bound 32 G + W + 5 = 1,054)
Sync update                            94        250
Per-lag accumulation                   1 cycle   1 cycle
=====================================  ========  =========================================

The extra edge would delay every lag result, profile word and sync word by
one cycle. The holding bank takes that cycle back: behind the repeater it
loads at the edge of the group's last accumulator update, from the
accumulators' next value (the same sum that the accumulators take at that
edge), instead of from the accumulators one edge later. The drain, the
profile read-modify-write and the estimator then see every result in the
same cycle as in release 1.4, and every port keeps release 1.4's cycle
timing. The sweep still ends for the page that it holds with the final
group's hold load, in the cycle of release 1.4's end, so pages are freed
and ring writes to them refused or taken at the same edges. Only the two
status counters move: they take the end one edge later, at the last
accumulator update, so ``SWEEP_CYCLES`` reads one more (1,053) and
``UPDATE_CYCLES`` one less (94). The row-valid, first, last and final marks
travel through the repeater with the row (``marks_tree``), and the
correlator's clock gate opens on the marks of every stage, the repeater's
included. The hold gate's enable is the last mark of the accumulator stage
itself, one gate after registers.

At 150 MHz a period of 512 samples at 50 MS/s lasts 1,536 cycles and rows
complete at least 48 cycles apart, so at most 22 row writes fall in a sweep
and the sweep takes at most 1,051 cycles. The testbench keeps its input
pattern of three samples in eight cycles (56 MS/s at 150 MHz), for which
the bound is 1,054. The update words are due at the same cycle as in
release 1.4, 1,312 cycles after the strobe of period p+1 at 50 MS/s, and
the first sample of period p+2 comes 1,536 cycles after it, so the words are
in place with 224 cycles to spare. At the testbench's rate three more row
writes can fall in the sweep and a period lasts 1,365 cycles, which leaves
about 50.

The repeater's registers raise the starting utilization of the frozen
outline from 45.0% (release 1.4) to 46.0%, inside the floorplan check's
46% within one point. The outline is release 1.0's, read from its floorplan
stage as in releases 1.2 and 1.4, and not solved again. The holding bank's
inputs now come from the accumulators' adders, and the timing classes
count them with the per-lag accumulation.

SRAM capture registers
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM read lands in a register with no logic between, placed in the
two rows beside the pin edge of its SRAM, as in release 1.2. At 6.667 ns
the budget of such a path at the slow corner is:

=========================================  ==========
Item                                       ns
=========================================  ==========
Period                                     6.667
Setup uncertainty                          -0.225
Register setup (D rising, slew 0.07 ns)    -0.32
Clock-to-output of the 256x48, 5% OCV      -5.56
Left for skew, OCV on the tree and wire    0.56
=========================================  ==========

The 64x64 banks' clock-to-output is 0.10 ns shorter and the code store's
0.26 ns. Each fF on ``A_DOUT`` adds 2.1 ps of clock-to-output with OCV and
about 1 ps of setup through the slower edge, and a wire on Metal3 carries
0.205 fF/um at the sign-off's maximum RC (Metal2 0.189), so each micron
between pin and register costs about 0.64 ps. Half of the 0.56 ns (about
0.28 ns) is kept for the clock tree, which leaves 440 um. The pin's own
load limit of 64 fF binds first, at (64 - 2.6) / 0.205 = 300 um of wire
with one register. The registers' wires
are a few microns long, and the sign-off reads +0.42 to +0.61 ns on these
paths, with the registers behind their gates clocked 0.0 to 0.1 ns after
the SRAM.

Skew bound at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~

The hold side of the bound is unchanged at about 270 ps (Skew bound),
since neither the fast corner's cells nor the hold uncertainty change with
the period. The setup side gives the whole tree the sign-off's share for
port registers, 2% of the period, so the bound is 133 ps at the slow
corner, measured as in release 1.4 by both the sign-off and the clock
report (``clock_skew_bound`` in ``rel15/settings.tcl``). Release 1.4's tree
reads 139 ps on the measured layout and would fail it.

A study of that tree found three causes. The tree builder spent skew on data
paths (140 ps against 79 ps when built by skew alone, ``-no_timing``). The
channel buffers of release 1.0 no longer kept the channels apart, because
since release 1.4 the channel registers sit behind gates, some of which
were placed a channel away from their registers. And the flow under-counted
the cuts: the platform's RC script gives every via 2 ohm, where the
technology LEF and the sign-off give 20, so each branch through many cuts
came out 19 to 72 ps later at the sign-off than in the flow, and release
1.4's skew stage evened a tree that the sign-off did not see. Release 1.5
therefore times its tree stage, its skew stage and its final timing with
the sign-off's cut resistance (``signoff_cut_resistance``), moves each gate
of the sample arm to its registers, drives the channel buffers from one arm
buffer, builds the tree by skew alone and evens it out on trial global
routes at the sign-off's RC corners by resizing clock buffers
(``flow/clock_balance.tcl``). The skew stage then resizes leaf buffers in a
trial that it keeps only if the tree gains. On release 1.4's RTL at
6.667 ns this gave 81 ps at the sign-off.

The repeater places 159 of its 256 row registers and 12 of the 23 window
registers in the bank channels, beside the registers that feed them, 101 of
them between two banks, and all of them are behind the correlator's clock
gate, which stands east of the banks. Six sample buffer gates (the hold
gates of banks 1 and 3 and the lane gates 7, 12, 13 and 14) also have
registers on both sides of a bank. The tree builder's clusters joined such
registers, and its estimate takes their wire straight across the bank, but
the router runs it round the bank's east end. Built with the method that a
study found on release 1.4's RTL, release 1.5's tree read 101.5 ps at the
builder and 0.326 ns on the trial global routes. Every clock net whose
delay grew by more than 5 ps from the placement estimate to the global
routes crossed a bank, and no other did; the worst, a branch of bank 3's
hold gate, grew from 25 to 216 ps. The evening on the trial routes stopped
at 0.261 ns, and 1,084 leaf delays took the standard-cell area to
805,188 um2.

The clock tree stage of release 1.5 (``rel15/cts.tcl``) therefore moves a
gate with registers on both sides of a bank to the east end of the channel
that holds most of them, and gives the registers of each gate that lie in
another channel between two banks a buffer of their own at that channel's
east end, held like the channel buffers. No tree net then crosses a bank,
and the estimate and the trial global routes of each clock net agree within
10 ps. A gate left among the registers of its own channel sends its few
registers across the bank the long way round, and that branch set the
tree's insertion delay, 100 ps higher. The tree's skew limit
(``cts_max_skew``) is 0.05 ns, which keeps the stage's setup repair from
moving registers between leaves. The builder reads 83 ps, the trial global
routes 0.126 ns, evened to 0.069 ns, and the routed tree needs no leaf
delays. On release 1.5's final layout the sign-off reads 0.083 ns of skew,
with setup +0.246 ns, hold +0.131 ns and 800,822 um2 of standard cells.

Data slew at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~

The table points and the sign-off's 12% of added wire capacitance are those
of release 1.4 (Data slew), so a limit below 1.26 / 1.12 = 1.13 ns keeps
every edge on the tables. Release 1.4's 1.0 ns is 13% of its period, and
the same share of 6.667 ns is 0.87 ns. The limit of release 1.5 is
0.85 ns (``constraints/hoist_sync_rel15_data_slew.sdc``).

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed DEF to this plan:
the starting utilization, read from the floorplan stage's DEF, the placed
utilization, the empty notch, pin edges, macro orientations, the chains
(count, balance, coverage, clocks and ends) and the routing layers. It exits with 1 on any failure or on a missing input.
``scripts/check_spares.py`` holds a placed or routed DEF of release 1.2 to
the spare plan: every kind in every group, every spare input on a tie of its
own group with at most four inputs on a tie, no loaded spare output, the
largest distance from a register to a complete group against 200 um, and
the two ties of each revision bit side by side, with the tie of the bit's
value in the revision byte loaded. For a metal-only revision (``--used``)
it lists the spares that drive the design, fails one with an open input or
with no load, counts only untouched groups as complete and reports the
distance. ``make check`` runs it on the placed layout of release 1.2 with
its self-test, and ``make signoff`` on the final layouts of releases 1.2,
1.3 and 1.4. ``scripts/mask_list.py`` compares the GDS of release 1.3 with
release 1.2's layer by layer, lists the layers that differ and fails on any
layer outside the metal stack or held by the frozen table.
Signals are routed on Metal1 to Metal5 only.
