Hoist-SYNC release notes
========================

Each release reads its own value in the ID register (*Hoist-SYNC
specification*, Identification). A metal-only revision of release 1.2 takes
the next free value and is listed here, with the masks that it re-cuts.

==============  =======  ==================================================
ID              Release  Change
==============  =======  ==================================================
``0x48530100``  1.0      first release
``0x48530101``  1.1      code-change rule, as an ECO on the 1.0 layout
``0x48530102``  1.2      1.1's function on all layers, with spare cells and
                         the revision byte on tie cells
``0x48530103``  1.3      miss limit 0 holds tracking, in metal on 1.2
``0x48530104``  1.4      1.3's function with clock gates, 21% less power,
                         on all layers
``0x48530105``  1.5      1.4's function at 150 MHz, on all layers
==============  =======  ==================================================

Release 1.5
-----------

Release 1.5 is a 150 MHz speed grade of release 1.4: the same function,
outline, pins, pin order, floorplan and spare plan, with the core clock at
6.667 ns and every port budget, the ring clock and the scan clocks
unchanged. ID reads 0x48530105. Its constraints are
``constraints/hoist_sync_rel15_*.sdc``, its patches and settings are in
rel15/, and its sign-off configuration is
``signoff/hoist_sync_rel15.toml`` (name ``hoist_sync-rel15``), which
includes the 150 MHz limits alone.

Release 1.4's RTL met 6.667 ns with no failing endpoint, but its broadcast
and code window into the lag trees held the worst paths with thin margins
(*Hoist-SYNC runs*, release 1.4 at 150 MHz, and release 1.5 layout).
Release 1.5 therefore takes the read pipeline's spare edge: a repeater
register of the row and the code window sits among the lag trees, so the
read latency is 6 edges against the limit of 6 and the sweep 1,053 cycles
against 1,056. The holding bank takes that cycle back by loading at the
edge of a group's last accumulator update, so every port keeps release
1.4's cycle timing. ``SWEEP_CYCLES`` reads one more and ``UPDATE_CYCLES``
one less (94), because both count to or from the last accumulator update
(*Hoist-SYNC interface*, Register ring).

Status: not signed off. The release run at 71f3722 (*Hoist-SYNC runs*,
release 1.5 release run) passed releases 1.0 to 1.4 again and gave release
1.5 SIGNOFF FAIL under ``--release`` on exactly its open rows: bench,
coverage, mutants, gate-level, power, IR and four goals. Its other 24
checks, its project checks and its four-state runs (at 7.5 ns) passed.

Changed in this release
~~~~~~~~~~~~~~~~~~~~~~~

- The repeater register and the earlier holding bank (``REPEAT_BROADCAST``
  of ``hoist_sync``, ``DONE_EARLY`` of the sweep control). The latency
  proof's ``repeat`` task and the datapath unit bench cover the
  configuration.
- A new clock tree stage (``rel15/cts.tcl``): the flow takes the sign-off's
  cut resistance (20 ohm a via, where the platform's RC script gives 2), no
  tree net crosses a sample bank, the tree is built by skew alone and evened
  on trial global routes. The skew bound is 2% of the period, 0.133 ns.
- The data slew limit is 0.85 ns, and the layout repairs data edges to
  0.75 ns on its own extraction.
- ``make lockstep-15`` runs releases 1.4 and 1.5 at 6.667 ns through the
  twelve testbench runs and compares them by transaction: every output in
  the same cycle, the two counters and the ID reads aside.
- ``make rel15-measure-classes`` rebuilds the measurement of release 1.4's
  RTL at 150 MHz, and ``make rel15-classes`` sorts release 1.5's setup
  endpoints by class.
- ``make rel15-extraction-gap`` splits the gap between the flow's timing
  and the sign-off's (*Hoist-SYNC runs*, release 1.5 extraction split).
- The views of a full-layer release take each mode's constraints from the
  release's own sign-off configuration. Before, release 1.5's views clocked
  ``clk`` at 7.5 ns and release 1.4's left out the data slew limit; both
  were written again (release 1.5 release run).
- ``make signoff`` runs release 1.5's floorplan check, project checks and
  four-state runs after a failing 1.5 sign-off, then fails with its status.

Known weaknesses
~~~~~~~~~~~~~~~~

- The four-state runs put ``+period_ns=7.5`` on every run, so release
  1.5's run at the locked cases' clock, not at 6.667 ns.
- The locked testbench cases count the ring's timing in cycles of the
  7.5 ns clock, so at 6.667 ns 11 of the 12 runs fail on release 1.4's RTL
  and on release 1.5's alike. The sign-off's bench, coverage, mutants,
  gate-level, power and IR checks and the goals that read the workload's
  figures are therefore open for release 1.5 (``signoff/pending``). At
  7.5 ns release 1.5's RTL passes all 12 runs against the model, with a
  sweep of 1,053 cycles and an update of 94. A trial with the model's ring
  windows and the cases' command spacing counted for 6.667 ns, which the
  lock does not allow, passed 11 of 12 runs on release 1.4's RTL with the new ID, and the
  twelfth, ``int_len_latch``, was not looked into further.
- Workload power at 150 MHz is not measured by the sign-off. Scaled from
  release 1.4's 25.50 mW by the clock, it is about 28.7 mW against the goal
  of 32.35 mW, an estimate. If the standard cells' part of it (25.50 less
  the SRAMs' 2.94 mW, release 1.4 power record) also grew with release
  1.5's 4.96% more cell area (800,822 against 763,011 um2), it would be
  29.9 mW. Both leave the workload's activity per cycle as at 7.5 ns, which
  no run has measured.
- The standard-cell area is 800,822 um2 against the limit of 801,000 um2,
  0.02% inside it.
- The testbench keeps three samples in eight cycles, 56 MS/s at 150 MHz, so
  no run drives the real 50 MS/s. The sweep and sync window figures at
  50 MS/s are derived.
- No run places a ring write to the swept page in the cycle that frees it,
  so the page's release in release 1.4's cycle rests on the RTL and the
  lockstep runs around it.
- The flow's final timing reads the worst path 58 ps below the sign-off
  (target 50 ps, or the rest named). The whole gap is the router's
  extraction: with the sign-off's parasitics the router's timer reads the
  sign-off's +0.246 ns within 0.5 ps, and the router's extraction holds 5%
  more capacitance on the median net (*Hoist-SYNC runs*, release 1.5
  extraction split). The flow is pessimistic by that much and does not
  correct for it.
- The weaknesses of release 1.4 stand, but for the thin skew margin: the
  sign-off reads 0.083 ns against the bound of 0.133 ns.

Release 1.4
-----------

Release 1.4 has the function of release 1.3 and takes 25.50 mW on the
workload at the typical corner, 21% below release 1.3's 32.35 mW. It adds
37 clock gates to the registers that load on a known condition: the sample
buffer's lanes, held row and read row, the correlator's holding bank, the
ring's command and read data, the code store's request, the sweep's delay
words and measures, and the shadow NCO and delay words (*Hoist-SYNC
physical plan*, Power). ID reads 0x48530104. The block is laid out again on
all layers with release 1.2's outline, pins, pin order and floorplan. Its
spare plan is release 1.2's with an antenna diode in each of the 42 groups.

Its sign-off configuration holds power, setup slack and skew as goals and
freezes ports, pins, pin order and outline against release 1.2. The whole
sign-off at a05add7 with ``--record`` gave SIGNOFF PASS with 30 checks:
setup +0.407 ns, hold +0.129 ns, skew 0.138 ns, IR 0.05%, 763,011 um2 of
cells.
Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 2e97c34, which built and signed off releases 1.0 to 1.4 with
SIGNOFF PASS for each, every record equal, and whose final 1.4 DEF is the
recorded one.

Changed in this release
~~~~~~~~~~~~~~~~~~~~~~~

- Clock gates cut the registers' power by 31% and the clock tree's by 30%.
  Of the clock edges at the registers of ``clk``, 73% are gated off (52%
  in release 1.3).
- The constraints of release 1.4 limit the slew of every data pin to
  1.0 ns (*Hoist-SYNC physical plan*, Data slew). No pin is over it.
- The flow times its final layout at the sign-off's RC corners, and its
  worst setup path is 15 ps from the sign-off's.
- The skew stage evens the routed tree with the router's tree repair and
  then delays early leaves by the latency that the sign-off reads at its
  slow RC corner.
- A top-level run writes LOOP in the estimator's commit cycle
  (``make loop-commit``). It fails on an RTL that takes the new limit in
  that cycle and on writes moved by one cycle.
- ``make lockstep`` runs releases 1.3 and 1.4 through the twelve testbench
  runs and compares every port in every cycle. Only the ID reads differ
  (*Hoist-SYNC runs*, lockstep of releases 1.3 and 1.4). It fails on a
  ring read data gate that stays shut after a write.

Known weaknesses
~~~~~~~~~~~~~~~~

- The skew holds by 12 ps at the sign-off and by 1 ps in the project's own
  clock report at the sign-off's slow RC corner.
- An equivalence proof of the 1.4 netlist against release 1.3's RTL ended
  inconclusive. Function against release 1.3 rests on the locked testbench,
  which passes unchanged, and on ``make lockstep``, which compares every
  port of both RTLs in every cycle of the twelve testbench runs. It
  compares no internal register, no unknown value and no scan-mode cycle.
- The latency proof models each clock gate as the kit cell, so the
  registers behind the correlator's hold gate and the sweep's gates take
  only the edges that their gates pass, and it checks those registers
  against release 1.3's loads (*Hoist-SYNC runs*, latency proof with the
  clock gates of release 1.4). The gate timing rests on Yosys's
  ``formalff -declockgate`` pass rather than on a toggling clock,
  ``scan_en`` is held at 0, and the ring's gates, which are outside the
  proof's harness, stay with simulation. The release run of 2e97c34 ran
  the earlier proof, whose gate model passed every edge.
- The mutant proofs of release 1.4 hold the new ``scan_en`` ports at 0 in
  the sweep control and ring miters, and survivor 103 (the code store's
  prime request, 105 in releases 1.1 to 1.3) is listed and not proved, as
  before.
- The front end's pipeline gate still opens on any stage's valid bit.
- Nothing judges the clock nets' wider spacing (non-default rule) on the
  final layouts of releases 1.2 to 1.4. The router holds it while routing,
  and the sign-off checks the LEF spacing only.

Release 1.3
-----------

Release 1.3 is a metal-only revision of release 1.2. A miss limit of 0
holds tracking through any number of misses, where releases 1.0 to 1.2
take it as 1 (*Hoist-SYNC specification*, Drift estimator), and ID reads
0x48530103. The fix uses six spare gates of group 23 and moves revision
bit 0 to its tie-high cell. Every cell of release 1.2 keeps its place and
master, and only these masks are re-cut:

=======  ===========  ==================================================
Mask     GDS layer    Change
=======  ===========  ==================================================
Metal2   10/0         new wires of the changed nets
Via1     19/0         new pin vias, and those taken off the spares' ties
Via2     29/0         vias between the new Metal2 and Metal3 wires
Metal3   30/0         new wires of the changed nets
=======  ===========  ==================================================

Metal1, every base layer and every layer from Via3 up are unchanged
(*Hoist-SYNC runs*, Release 1.3 metal revision). Nothing changes at the
pins, and the abstract equals release 1.2's in pins and outline.

Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ff9ea05, which built and signed off all four releases
in 110 minutes: SIGNOFF PASS with 31 checks for release 1.3 (frozen table,
13 goals and the record included), 31 for releases 1.1 and 1.2 and 30 for
release 1.0, each with its 19 recorded figures equal, and every project
check and the four-state runs passing on all four layouts. Release 1.3
keeps release 1.2's setup +0.497 ns, hold +0.104 ns, skew 0.133 ns and
32.35 mW.

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- A miss limit of 0 no longer drops the lock at the first miss.
- The spare check holds each revision bit to the revision byte, and checks
  used spares in a metal revision.
- The scan shift check's self-test breaks a chained flop of the netlist
  that it guards; release 1.3's own checks run it on the 1.3 netlist.
- The stage report of the spare cells gives "cells a group" as 15, the
  gates; with its ten ties a group holds 25 cells. The spare check now
  says that it counts gates.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- 120 registers now lie over 200 um from a complete spare group, the
  farthest 270 um, because group 23 gave cells (*Hoist-SYNC physical
  plan*, Spares left).
- The clock nets' wider spacing is held against the new wires in the
  routing session, but nothing judges it on the final layout.
- Open items of release 1.2 stand, apart from those closed above.

For the next full-layer release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow times and repairs its own nominal extraction, while the
  sign-off scales the same rules' capacitance by 1.12 at its maximum-RC
  corner and by 0.88 at its minimum-RC corner. That is why release 1.2's
  worst path reads +0.784 ns in the flow and +0.497 ns at sign-off. The
  flow should time and repair with the same scale.
- The constraints of releases 1.0 to 1.2 set no ``set_max_transition`` on
  data, and two ``xnor2_1`` gates of lag tree 4 run at about 0.8 ns of
  slew. Releases 1.0 to 1.3 keep their constraints, and the next
  full-layer release should set a data slew limit.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and is laid out again on all
layers, with release 1.0's outline, floorplan, macros, pins, grid and clock
plan. It holds 43 groups of spare cells, each a scan flop with reset and 14
gates with their inputs on ties, within 200 um of every register, and the
revision byte of the ID register sits on tie cells that a change in Via1
and Metal2 can set. It is therefore the base for metal-only changes, which
may touch Metal1 to Metal5 and Via1 to Via4 (*Hoist-SYNC integration
notes*, Release 1.2). ID reads 0x48530102. Nothing changes at the pins, and
the abstract equals release 1.0's in pins and outline.

Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e97f4a1, which built and signed off all three releases
in 82 minutes: SIGNOFF PASS with 31 checks for release 1.2 (frozen table
and the record included), 31 for release 1.1 and 30 for release 1.0, each
with its 19 recorded figures equal, and every project check and the
four-state runs passing on all three layouts. Release 1.2 has setup
+0.497 ns, hold +0.104 ns, clock skew 0.133 ns at sign-off (0.136 ns by the
clock report) and 32.35 mW. *Hoist-SYNC runs* has its layout record and
the release run.

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

- Spare cells and a metal-programmable revision byte (*Hoist-SYNC physical
  plan*, Spare cells). A project check of the layout counts every kind in
  every group and measures the register distance (181.3 um of 200 um).
- The estimator's state at a code change with ``est_enable`` at 0 is
  checked against the model by the testbench run ``change_est_off``, which
  fails when the estimator keeps its tracking state or its misses.
- The routed-repair stage no longer calls the router's own repair command
  from flow/. The call is in tools/, and the final DEFs of releases 1.0 and
  1.1 stayed the same byte for byte.
- The unit benches pass again on all three source trees. The datapath lint
  had stopped on a simulation-only assertion in every release, and the
  1.1 patch had left the profile accumulator's unit bench without its new
  port.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- Setup slack at sign-off is +0.497 ns, 281 ps less than release 1.0's.
  The worst path runs from the sample buffer's read register
  ``row_data[146]`` into lag tree 4, whose adder has two ``xnor2_1`` gates
  driving 61 and 63 fF of wire. The router times that path at +0.784 ns,
  and the sign-off's maximum-RC extraction adds 0.29 ns to it. A routed
  repair with a 0.3 ns setup margin changed nothing, because the router
  sees the path above the margin. Hold is +0.104 ns, 15 ps less than
  release 1.0's.
- The groups hold no antenna diode. A long new wire of a metal fix that
  breaks the antenna rule must be mended with a jumper.
- A spare flop's clock and reset are on ties. A fix that uses one must tie
  it into a leaf of the right gated domain that has room and keep the skew
  bound (*Hoist-SYNC physical plan*, Spare cells).
- The rule that the first swept period after a core reset is not a code
  change still has no visible effect and is not tested. Mutant 105
  survives, as in releases 1.0 and 1.1.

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
  change shows in no sync word and is not checked (release 1.2 checks it).
- One CTRL write of a new code and a new ``int_len`` can give the new
  length to the last old-code period (*Hoist-SYNC specification*, Profile
  accumulator). The specification tells you to write them apart.
- Mutant 105 survives, as in release 1.0. Survivors 6, 10, 14, 32 and 94
  are proved equal to the patched RTL by the project's proofs.
- The routed-repair stage of release 1.0 calls the router's own repair
  command from flow/, which the tools rule keeps in tools/ (moved in
  release 1.2, with the same layouts).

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
