Hoist-SYNC release notes
========================

Release 1.1
-----------

Release 1.1 adds the code-change rule (*Hoist-SYNC specification*, Code
changes). A swept period whose page and code differ from the previous swept
period's discards the running integration without a read-out or an overrun,
starts a new one in the same bank, and is searched by the estimator as in
acquisition. ID reads 0x48530101. Nothing changes at the pins.

The release is an ECO on the routed release 1.0 database: 213 cells added,
124 removed, none moved, 598 nets routed again, setup +0.772 ns and hold
+0.119 ns. Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit cd99fbb, which built and signed off both releases:
SIGNOFF PASS with 31 checks for release 1.1 (frozen table, own goals and
the record included) and 30 for release 1.0, with every project check and
the four-state runs passing on both layouts. ``make eco-views`` in that
checkout wrote the 1.1 views, whose abstract equals release 1.0's in pins
and outline. *Hoist-SYNC runs* has the ECO record and the release run.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The rule that the first swept period after a core reset is not a code
  change has no visible effect, because a reset leaves the block as a code
  change does. The timed run ``change_strobe`` covers a CTRL write in the
  strobe's own cycle that changes the code, and a code change with
  ``est_enable`` at 0 for the profile; the estimator's state at such a
  change shows in no sync word and is not checked.
- One CTRL write of a new code and a new ``int_len`` can give the new
  length to the last old-code period (*Hoist-SYNC specification*, Profile
  accumulator). The specification tells you to write them apart.
- Mutant 105 survives, as in release 1.0. Survivors 6, 10, 14, 32 and 94
  are proved equal to the patched RTL by the project's proofs.
- The routed-repair stage of release 1.0 calls the router's own repair
  command from flow/, which the tools rule keeps in tools/. The release 1.0
  flow is frozen, so it stays.

Release 1.0
-----------

Release 1.0 is the full-size block (LAGS = 8, 39,275 logic cells, seven
SRAMs) at its frozen L outline of 2211.84 by 1383.48 um. It is signed off
by ``make signoff`` on a clean checkout of commit 40d9eda, in which
the whole sign-off gave SIGNOFF PASS, ``signoff run --release`` passed with
nothing open, and every project check and the four-state testbench runs
passed. ``make views`` on that layout writes the hand-off views, and
*Hoist-SYNC integration notes* tells you how to place and connect the
block.

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- The outline is sized from the netlist that placement starts from, with
  the scan flops in, and starts at 45.95% of the L (the first sign-off's
  outline started at 49.5%).
- The clock tree of ``clk`` stays within the 150 ps bound that the physical
  plan derives (135 ps, sign-off 140 ps, against 293 ps before), and the
  clock report fails above it.
- The SRAM read registers sit at the SRAM pins, and setup slack rose from
  +0.263 to +0.778 ns. Hold is +0.119 ns at the fast corner.
- The hand-off views are complete and checked: the GDS with the L on the
  boundary layer, an abstract with the L on the OVERLAP layer and nothing on
  TopMetal2, constraints of both modes that stand alone, a timing model for
  each corner, the netlist and the SPEF of each corner.
- Mutant 103 is caught by a new testbench run that writes CTRL.int_len in
  the latch cycle, and mutants 6, 10, 14 and 94 are proved equal to the
  RTL from reset. The mutant check catches 27 of 30 and 18 of 20 in control
  logic.

Known weaknesses
~~~~~~~~~~~~~~~~

- Mutant 105 survives. It changes only when a waiting code store read is
  made, which the specification leaves free. The sign-off still lists
  mutants 6, 10, 14 and 94 as survivors, because its own proof stops after
  about a minute, and the project's proofs in ``make ownchecks`` cover them.
- The read latency is proved by induction on the buffer, sweep and
  correlator units, not from reset on the whole block.
- The grid has no Metal5 straps over the rows. The rails reach TopMetal1
  through via stacks. The static drop is 0.05% at the chip's feed points,
  and dynamic drop and electromigration were not analysed.
- The SRAMs' BIST inputs are tied inactive inside the block, so the
  memories can be tested only through functional patterns.
- The tree builder has no view of the sample banks. The channel clock
  buffers keep the tree's nets from crossing them, but a change of the bank
  stack can bring the detours back.
- OpenROAD's ``place_macro`` takes the abstract as its bounding box and
  refuses a block in the notch. ``make views`` now shows that a stand-in
  neighbour placed through the database is legal and routes to the 21
  sample pins (*Hoist-SYNC integration notes*, Placement). No placer was
  seen to honour the OVERLAP polygon, and the chip's own floorplan has not
  read the abstract.
