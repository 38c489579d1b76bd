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

Placement
---------

The block's die is the L's bounding box, 2130.72 by 1334.34 um. Its notch
is empty, and the decimation block goes there. The sample pins lie on the
notch's inner vertical edge so that the two blocks abut. The abstract's
obstructions cover the L alone, on Metal1 to TopMetal1, so the notch and all
of TopMetal2 stay free for the chip's own grid and routing. The L is also
given as a polygon on the technology LEF's OVERLAP layer, so a placer that
keeps blocks from overlapping can still put the decimation block in the
notch.

Power
-----

The supply pins are the block's TopMetal1 straps, 6 um wide at a pitch of
100 um for each net. Feed them from the chip's horizontal TopMetal2 straps at
a pitch of 200 um or less. The block's own grid is designed for 1.5% static
drop, half of the 3% budget, and the chip's grid must keep its own drop to
the block's pins within the other 1.5%. With the feed points at a 200 um
pitch, the sign-off measured 0.05% on the workload (32.6 mW, typical
corner), and the layout flow's own estimate, with every net toggling at 0.2
at the slow corner, is 0.46% (whole sign-off run of commit df5964e).

Clocks and resets
-----------------

``clk`` is 133.3 MHz and drives every SRAM. ``ring_clk`` is 20 MHz and
asynchronous to it. Both reset ports are asserted asynchronously and must
stay low for at least 200 ns. Either can be asserted alone. The ring's own
reset leaves the core's registers as they are.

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
Test, shift mode    10 ns      every port, 50 ns clocks
==================  =========  ==========================================

Budgets count from the mean clock arrival at the block's registers.

Register ring
-------------

Shift a 41-bit command frame, pulse ``ring_update`` in the next cycle, and
wait at least four ``ring_clk`` cycles. The next frame you shift brings out
the response, with ``done`` and ``taken`` bits. Re-send a frame whose
response shows ``taken = 0``. Load codes into the page that ``STATUS`` shows
idle, then switch ``CTRL.page``: the switch takes effect at the next period
start.
