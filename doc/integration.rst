Hoist-SYNC integration notes
============================

You place Hoist-SYNC as one hard macro in the notch of the node chip's
floorplan, beside the decimation block. This page lists what the chip must
provide and what it can rely on. Ports and registers are in *Hoist-SYNC
interface*, the outline and grid in *Hoist-SYNC physical plan*.

Views
-----

``make views`` writes the hand-off views of the signed-off layout into
``build/views/``, and the log of each check into ``build/views/logs/``. It
stops unless the sign-off report is newer than the layout.

==============================  ==============================================
View                            Use
==============================  ==============================================
``hoist_sync.gds``              layout, merged with the kit cells and SRAMs,
                                with the L drawn on the kit's boundary layer
                                (prBoundary, 189/4)
``hoist_sync.lef``              abstract for placement and routing
``hoist_sync_<corner>.lib``     timing model of the functional mode, one per
                                corner, each written in a session with that
                                corner alone
``hoist_sync.v``                final netlist
``hoist_sync_<corner>.spef``    parasitics of the final layout, as sign-off
                                extracted them
``hoist_sync_func.sdc``,        constraints of both modes, written after the
``hoist_sync_shift.sdc``        clock tree
==============================  ==============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs are timed with the kit's fast view at -55 C
in the fast corner, because the kit has none at -40 C.

The constraints stand alone. Clocks are propagated, and each port budget is
a plain value on the clock pin of one register (``-reference_pin``), the
register nearest the mean clock arrival, so the budget follows the block's
tree in your timing. The views were read without a warning or error in a
timing session with the netlist, the SPEF of one corner, the constraints and
the kit's Liberty of that corner alone.

The timing models leave out the port drivers of the constraints, so that
your own drivers are counted once. They have no arcs for ``scan_en`` and
``test_mode``, which the functional mode holds at 0. Time the shift mode
with the netlist, the SPEF and ``hoist_sync_shift.sdc``.

Release 1.1
-----------

Release 1.1 changes nothing at the pins. Its outline, pins and pin order are
those of release 1.0, which the sign-off's frozen check holds and ``make
eco-views`` checks on the two abstracts. The ID register reads 0x48530101
instead of 0x48530100, and software that switches the tracked code now gets
the behaviour of *Hoist-SYNC specification* (Code changes). Take the GDS,
netlist, SPEF, timing models and constraints of release 1.1 from ``make
eco-views``, which writes them from the ECO database into
``build/eco/views``. The scan chains have 649 to 650 flops (four of each)
and 91 on ``ring_clk``, six flops more than release 1.0.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and changes nothing at the pins
either. It is laid out again on all layers, with release 1.0's outline,
pins, pin order, macros, grid and clock plan, which its sign-off's frozen
check and ``make rel12-views`` hold against release 1.0. The ID register
reads 0x48530102. Take its views from ``make rel12-views``, which writes
them from its own database into ``build/rel12/views``. The antenna figures
that its abstract gives for each pin differ from release 1.0's, because
they follow the wiring inside the block, so run your antenna check with the
1.2 abstract. The scan chains have
649 to 650 flops (three of 650) and 91 on ``ring_clk``.

Release 1.2 holds 43 groups of spare cells and a revision byte on tie cells
(*Hoist-SYNC physical plan*, Spare cells), so it is the base for metal-only
changes. Such a change may touch Metal1 to Metal5 and Via1 to Via4 only.
The base layers, contacts, TopVia1, TopMetal1 (the supply straps and pins)
and TopMetal2 stay as they are, and so do the pins. A metal-only revision
gives bits 7:0 of the ID the next free value (*Hoist-SYNC specification*,
Identification), and its release notes say what it changes.

Release 1.3
-----------

Release 1.3 is a metal-only revision of release 1.2. A miss limit of 0 now
holds tracking through misses (*Hoist-SYNC specification*, Drift
estimator), and the ID register reads 0x48530103. Nothing changes at the
pins, and every cell of release 1.2 stays where it is with the same master,
so the scan chains are those of release 1.2. Only Metal2, Metal3, Via1 and
Via2 differ from release 1.2's GDS (``make rel13-mask-list``), so the chip
re-cuts these four masks. Take the views from ``make rel13-views``
(``build/rel13/views``).

The revision used six gates of spare group 23 (two ``inv_1``, two
``nor2_1``, a ``nand2_1`` and the ``o21ai_1``). The other 42 groups are
complete, and group 23 keeps its flop, a ``nand2_1``, the ``xor2_1``,
``xnor2_1``, ``a22oi_1``, ``mux2_1``, ``a21oi_1``, ``buf_2`` and
``buf_4``. Revision bit 0 is on its tie-high cell, so its tie-low cell is
the free one, under a Metal2 keep-out. A later fix measures its distance to
the complete groups that remain: 120 registers lie over 200 um from one,
the farthest 270 um (*Hoist-SYNC physical plan*, Spares left).

Release 1.4
-----------

Release 1.4 has release 1.3's function and ID 0x48530104. It takes
25.50 mW on the workload at the typical corner (release 1.3: 32.35 mW), so
budget the block's supply at that figure with the chip's own activity. It
is a new layout on all layers, so its timing views, scan chains and
abstract are its own: take the views from ``make rel14-views``
(``build/rel14/views``). Its ports, pin shapes, pin order and outline
equal release 1.2's, which are release 1.0's, so the block drops into the
same place in the chip's floorplan. The 9 chains have the lengths of
release 1.2 (4 of 650, 4 of 649 and 91 on the ring clock), with other flops
in them. The block's clock arrives later than in release 1.3: the mean
latency of ``clk`` at the slow corner is 1.87 ns by the sign-off's figure
(release 1.3: 1.36 ns), which the chip's clock tree must allow for.

Release 1.5
-----------

Release 1.5 is release 1.4's function at 150 MHz (``clk`` at 6.667 ns) with
ID 0x48530105. Its ports, pin shapes, pin order and outline equal release
1.2's, and every port budget keeps its value in nanoseconds: samples in
2.7 ns, period strobe 3.4 ns, profile port 3.4 ns, sync word 3.75 ns, the
ring 20 ns on its 50 ns clock. Crossings and the resets are bounded by one
period, 6.667 ns. Every output comes in the same ``clk`` cycle as in
release 1.4 for the same inputs, but ``SWEEP_CYCLES`` reads one more and
``UPDATE_CYCLES`` one less (*Hoist-SYNC interface*, Register ring), and the
decimation block's 50 MS/s is one sample in three cycles. It is a new
layout on all layers, so take its views from ``make rel15-views``
(``build/rel15/views``) and its constraints from
``constraints/hoist_sync_rel15_func.sdc`` and
``constraints/hoist_sync_rel15_shift.sdc``. Its workload power at 150 MHz
is 28.153 mW at the typical corner (*Hoist-SYNC runs*, release 1.5 record
run), with the workload's three samples in eight cycles (56 MS/s), and its
static drop 0.060% on VDD and 0.046% on VSS with the feed points at a
200 um pitch. The mean latency of ``clk`` at the slow corner is 1.51 ns by
the sign-off's figure
(release 1.4: 1.87 ns), and the 9 chains hold 281 more flops than in
release 1.4.

Release 1.6
-----------

Release 1.6 is release 1.5 with three faults of the register ring and the
code store repaired (*Hoist-SYNC release notes*, Release 1.6), with ID
0x48530106. Its ports, pin shapes, pin order, outline, budgets and clocks
are release 1.5's. It is a new layout on all layers, so take its views from
``make rel16-views`` (``build/rel16/views``) and its constraints from
``constraints/hoist_sync_rel16_func.sdc`` and
``constraints/hoist_sync_rel15_shift.sdc``. ``ring_clk`` must run for four
rising edges during every reset of either domain, and a core reset shows
in the ring's response two to four ``ring_clk`` edges later than in
release 1.5 (*Hoist-SYNC interface*, Resets). Its workload power is
28.066 mW at the typical corner, the mean latency of ``clk`` at the slow
corner is 1.47 ns by the sign-off's figure, and the 9 chains hold one flop more
than in release 1.5.

Release 1.7
-----------

Release 1.7 is release 1.6 with a ring reset at an update edge repaired
(*Hoist-SYNC release notes*, Release 1.7), with ID 0x48530107. Its ports,
pin shapes, pin order, outline, budgets, clocks and reset rules are release
1.6's. It is a new layout on all layers, so take its views from ``make
rel17-views`` (``build/rel17/views``) and its constraints from
``constraints/hoist_sync_rel17_func.sdc`` and
``constraints/hoist_sync_rel15_shift.sdc``. Its workload power is
27.819 mW at the typical corner, the mean latency of ``clk`` at the slow
corner is 1.57 ns by the sign-off's figure, and the 9 chains hold one flop
more than in release 1.6 (*Hoist-SYNC runs*, release 1.7 repair).

Placement
---------

The block's die is the L's bounding box, 2211.84 by 1383.48 um. Its notch
is the upper-right 995.52 by 691.74 um, from the corner (1216.32, 691.74)
to the die's upper-right corner, and it is empty, so the decimation block
goes there. Place the block unrotated (R0), so that its sample pins face
the decimation block across the notch's inner vertical edge and the two
blocks abut there. The abstract's obstructions cover the L alone, on
Metal1 to TopMetal1, so the notch and all of TopMetal2 stay free for the
chip's own grid and routing. The L is also given as a polygon on the
technology LEF's OVERLAP layer, for placers that read it.

OpenROAD's ``place_macro`` does not read it. It takes the block as its
bounding box and refuses any other block in the notch (MPL-0041). Place the
decimation block through the database instead (``setLocation``,
``setOrient`` and ``setPlacementStatus FIRM`` on its instance), after which
``check_placement`` passes and the router treats the notch as free. ``make
views`` does exactly this with a stand-in block that fills the notch less a
20 um gap, and routes one net from it to each of the 21 sample pins on the
notch edge: all 21 route on Metal3 across the gap with no violation and no
wire outside the notch and the pins, on the layout of the cd99fbb release
run (*Hoist-SYNC runs*, Neighbour in the notch).

Pins
----

Signal pins are 2 um deep, on Metal3 on the vertical edges and on Metal4 on
the horizontal edges, two tracks apart. The position runs along the edge
from the die's lower-left corner (x on the south edge, y on the others);
the notch edge is the vertical line x = 1216.32 um.

.. include:: pin_table.rst

The table is written from the final layout by ``make pin-table``.

Power
-----

The supply pins are the block's TopMetal1 straps, 6 um wide, vertical, at a
pitch of 100 um for each net, over the whole height of the L. Feed them
from the chip's horizontal TopMetal2 straps at a pitch of 200 um or less.
The block has no pin on TopMetal2 and no ring.

The static drop budget is 3% of 1.08 V on each rail, shared between the
levels because their drops add. The block's own grid is designed for 1.5%,
from the crossing points of the chip's TopMetal2 straps down to every cell,
and the chip's grid must keep its drop up to those crossings within the
other 1.5%. With the feed points at a 200 um pitch, the sign-off of release
1.7 measured 0.079% on VDD and 0.037% on VSS on the workload's activity
(27.819 mW, typical corner, *Hoist-SYNC runs*, release 1.7 repair).

Clocks and resets
-----------------

==============  ============  =============  ===================================
Port            Frequency     Insertion      Notes
==============  ============  =============  ===================================
``clk``         150 MHz       1.57 ns        drives every SRAM, south pin
``ring_clk``    up to 20 MHz  0.55 ns        asynchronous to ``clk``, west pin
==============  ============  =============  ===================================

The table gives release 1.7. Insertion delay is the mean arrival at the
registers at the slow corner, and the skew of ``clk`` is within 133 ps
(90 ps by the sign-off's figure). Each release section above gives the
figures that differ. The constraints in the views give each port budget
against the register nearest that mean, so your timing follows the block's
tree without an insertion figure of its own.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on their own clock. Each must stay low for at least
200 ns and four rising ``ring_clk`` edges, alone or together, with both
clocks running, and either can be asserted alone at any time.

- ``rst_n`` resets the core. While it is low and until its release is
  synchronized, samples, strobes and ``prof_ready`` are ignored,
  ``prof_valid`` and ``sync_valid`` are 0, and a ring update performs no
  access but reports the core in reset. The block acts on its inputs from
  the third rising edge of ``clk`` after ``rst_n`` rises. SRAM contents are
  kept, and every register returns to its reset value.
- ``ring_rst_n`` resets the ring's shift register and flags, and the core's
  end of the ring crossing. Nothing else in the core changes, so sampling,
  correlation and the sync word go on. In release 1.7 a ring update that
  the fall of ``ring_rst_n`` meets is performed with its whole frame or not
  at all, and no update after the fall is taken.
- Either reset clears both ends of the ring crossing, so a reset of one
  domain alone can neither repeat nor invent a ring access. An access that
  the core has taken is completed, and its response is lost with the ring's
  state. In releases 1.6 and 1.7 each reset reaches the other domain's end
  through a synchronizer on that domain's clock, so the domain that keeps
  running sees no signal change between its clock edges. In releases 1.0
  to 1.5 it clears that end asynchronously, so assert the two resets
  together there.

Test
----

Every flop is a scan flop. Shift runs at 20 MHz
on both clocks (50 ns), with ``scan_en`` at 1 and ``test_mode`` at 1.
``scan_en`` is the test enable of every clock gate, so the gated branches
clock during shift. ``test_mode`` makes ``rst_n`` and ``ring_rst_n`` drive
the flops' resets directly, bypassing the reset synchronizers, so hold both
resets high while you shift. In functional use tie ``scan_en`` and
``test_mode`` to 0.

=========  ============  ======  ============================
Chain      Clock         Flops   Ports
=========  ============  ======  ============================
0 to 2     ``clk``       685     ``scan_in[N]``, ``scan_out[N]``
3 to 7     ``clk``       684     ``scan_in[N]``, ``scan_out[N]``
8          ``ring_clk``  95      ``scan_in[8]``, ``scan_out[8]``
=========  ============  ======  ============================

The lengths are those of release 1.7. Release 1.0 has 649 (chains 0 to 4),
648 and 91 flops, and the release sections above give the others.

Each chain is stitched by location, never mixes clocks, and never ends on a
synchronizer's first stage. A shift through every chain of the final
netlist is simulated in ``make signoff``. Shift mode is timed with
``hoist_sync_shift.sdc``, whose budgets are 10 ns on every scan and test
port.

The seven SRAMs have BIST inputs (``A_BIST_*``), which are tied inactive
inside the block: ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` to 0 and the BIST address, data and mask
to 0. ``A_DLY`` is tied to 1 as the kit's datasheet asks. No SRAM test is
reachable from the block's ports, so memory test must come from a later
revision or from functional patterns through the ring and the sample port.

Timing budgets
--------------

==================  =========  ==========================================
Interface           Budget     Reference
==================  =========  ==========================================
Samples in          2.7 ns     input delay on ``clk``
Period strobe       3.4 ns     input delay on ``clk``
Profile out         3.4 ns     input and output delay on ``clk``
Sync word           3.75 ns    output delay on ``clk``
Register ring       20 ns      input and output delay on ``ring_clk``
Test, shift mode    10 ns      every scan and test port, 50 ns clocks
==================  =========  ==========================================

A budget is the time that the neighbour takes outside the block, counted
from the clock edge at the mean arrival of the block's registers, with the
225 ps setup and 50 ps hold uncertainty on top. At 150 MHz an input budget
of 2.7 ns therefore leaves the block 6.667 - 2.7 - 0.225 = 3.742 ns from its
pin to the first register at the slow corner, and an output budget of
3.75 ns leaves 2.692 ns from the register's clock to the pin. The timing models in the
views give the block's side of each arc at each corner (*Hoist-SYNC runs*,
views record).

Register ring
-------------

Shift a 41-bit command frame, pulse ``ring_update`` in the next cycle, and
wait at least four ``ring_clk`` cycles. The next frame you shift brings out
the response, with ``done`` and ``taken`` bits. Re-send a frame whose
response shows ``taken = 0``. Load codes into the page that ``STATUS`` shows
idle, then switch ``CTRL.page``: the switch takes effect at the next period
start.

What was not checked
--------------------

- Dynamic voltage drop and electromigration were not analysed. Only static
  drop was, with one activity figure for the whole block.
- Signal integrity (crosstalk on the broadcast and the sync word) was not
  analysed beyond the 5% variation in timing.
- The abstract was read by OpenROAD with a stand-in neighbour only, not by
  the chip's own floorplan. No placer was seen to honour the OVERLAP
  polygon.
- The SRAM timing at the fast corner uses the kit's -55 C view against the
  cells' -40 C view.
- DRC and LVS were run on the block's own GDS, not on the view GDS, which
  differs from it only by the boundary polygon and the removed library top
  cells.
