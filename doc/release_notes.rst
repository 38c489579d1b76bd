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
``0x48530106``  1.6      1.5 with the ring crossing's resets, a caught
                         code store access and a code store read at a sweep
                         start repaired, on all layers
``0x48530107``  1.7      1.6 with a ring reset at an update edge repaired,
                         on all layers
==============  =======  ==================================================

Every release has its own sign-off configuration, and only SIGNOFF PASS
signs it off. Its release run is ``make signoff`` with ``--release`` on a
clean checkout, which builds the releases up to it from nothing and signs
each off again, the record check of its 19 recorded figures included. The
figures are written to ``runs/signoff.csv`` by a record run, the whole
sign-off with ``--record``. A run that writes the record does not compare
it, so a record run counts one check fewer than the release run. Slow is
1.08 V and 125 C with maximum RC, fast is 1.32 V and -40 C with minimum RC,
both with 5% OCV. ``signoff/pending`` is empty: no item of any release is
open.

Release 1.7
-----------

Release 1.7 repairs one fault of release 1.6 and keeps everything else: the
150 MHz grade, the outline, pins, pin order, floorplan, spare plan, stages
and settings. ID reads 0x48530107. Its patches are in rel17/, its
functional constraints are ``constraints/hoist_sync_rel17_func.sdc`` and
its sign-off configuration is ``signoff/hoist_sync_rel17.toml`` (name
``hoist_sync-rel17``), which includes the 150 MHz limits of release 1.5.

The fault (*Hoist-SYNC design review*, G8): in release 1.6 the ring's shift
register kept its asynchronous clear while the held frame and the flags that
take an update see the ring reset only through a synchronizer. When
``ring_rst_n`` falls at an update edge and the clear reaches some of the 41
flops before the edge, the core performs a frame with only some of its
one-bits, such as a THRESHOLD write performed as a CTRL write. An update in
the first two edges of a ring reset is taken as well, as a read of address
0x00. Release 1.7 takes such an update whole or not at all, and takes none
after the fall (specification, Resets). Outside resets it matches release
1.6 at every port in every cycle but the ID reads, through the eight
testbench runs without a reset (``make lockstep-17``).

Status: signed off. Its record run gave SIGNOFF PASS with 30 checks and all
8 goals. The release run of all eight configurations on a clean checkout of
55a6f7e gave SIGNOFF PASS with 31 checks and 19 of 19 recorded figures equal,
every project check and the twelve four-state runs, and the final DEF is the
recorded 7cbbee93 (*Hoist-SYNC runs*, releases 1.6 and 1.7 declared).
``make rel17-views`` ran on that checkout after its sign-off and passed: the
abstract's 885 checks, its pins and outline equal to release 1.0's, a
neighbour routed into the notch, timing sessions on the views alone at
+0.450 ns and Liberty arcs within every budget.
The layout is drawn in ``doc/layout_1.7.png``.

Targets
~~~~~~~

Figures come from the record run (*Hoist-SYNC runs*, release 1.7 repair).

=====================================  ==================  ============================
Target (release 1.7)                   Limit               Measured
=====================================  ==================  ============================
Core clock, slow corner, OCV, both     6.667 ns            setup +0.450 ns, hold
modes, every corner                                        +0.116 ns
Port budgets                           absolute values     met, port skew 40 ps
Sweep at P = 8                         1,056 cycles        1,053 cycles, margin 3
Read latency, proved                   6 cycles            6 edges (latency proof)
Sync update                            250 cycles          94 cycles
Per-lag accumulation                   1 cycle             1 cycle
Workload power at 150 MHz              at most 32.35 mW    27.819 mW (typical corner,
                                                           56 MS/s)
Standard-cell area                     at most 801,000     786,773 um2
Ports, pins, pin order, outline        equal to 1.2        equal (frozen check)
Spare plan                             as 1.4              41 groups, each with a
                                                           diode, 188.2 um at most
Clock skew (2% of the period)          at most 0.133 ns    0.090 ns (sign-off),
                                                           0.098 ns (clock report)
Data slew (0.85 ns, physical plan)     met                 0 pins over at sign-off
IR drop                                3% a rail           0.079% VDD, 0.037% VSS
Layers, scan, DRC, LVS                 as 1.5              Metal1 to Metal5, 9 chains,
                                                           DRC and LVS clean
=====================================  ==================  ============================

Changed in this release
~~~~~~~~~~~~~~~~~~~~~~~

- ``hs_ring``: the shift register has no asynchronous reset and is cleared
  while ``ring_live`` (two flops of ``ring_rst_n`` on ``ring_clk``) is low.
  The held frame loads at every update without a command in flight, and the
  ``ring_rst_n`` port gates the take, so that only the request and its two
  flags see the fall at the update edge. ``ring_so`` comes from a copy of
  the shift register's last bit, which the synchronized ring reset clears at
  once, so it still reads 0 from the fall.
- The sign-off lists ``ring_rst_n`` into the three flags as a crossing of
  its own (scheme other, taken on its reason), ahead of the reset entry.
- The probe bench has a run ``reset_ring_update``. It lets ``ring_rst_n``
  fall 0.2 ns after an update edge, with the shift register's clear given
  early to one bit where the ring reset clears it between edges, then 0.2 ns
  before an update edge and before the edge ahead of it. It requires CTRL
  unchanged, THRESHOLD either its old value or the frame's, and no other
  command at the core while the ring is in reset. It passes in ``make
  rel17-probes`` and fails on release 1.6's RTL in ``make
  rel17-probes-selftest``. The crossing monitor no longer excuses a change of
  the ring's response while the ring is in reset, because its reader has no
  reset now.
- The draw of mutants gives one new survivor, 26 (``ring_update`` stuck at 1
  in the held frame's load), which no run can catch, since the held frame is
  read only while a command is in flight. A ring miter of release 1.7 proves
  it equal at the ring's outputs under the documented resets, and rejects an
  update taken in the ring reset. The other survivors are 1.6's, 32 in place
  of 31.

Known weaknesses
~~~~~~~~~~~~~~~~

- ``reset_ring_update`` models the skew of the clear by forcing one bit, and
  checks three placements of the fall. A fall within the setup time of the
  request flop was not simulated; zero-delay simulation cannot show which way
  it resolves, and the design takes it whole or not at all by structure.
- The ring miter of mutant 26 compares the command only while ``cmd_valid``
  is 1, because the command registers also load, unused, at a start that the
  ring end's clear cancels.
- The flow's final timing reads the worst path 66 ps below the sign-off
  (+0.384 against +0.450 ns), over the target of 50 ps. The gap was not
  split for this layout.
- The other weaknesses of release 1.6 stand, but for its fault.

Release 1.6
-----------

Release 1.6 repairs three faults of release 1.5 and keeps everything else:
the 150 MHz grade, the outline, pins, pin order, floorplan, spare plan,
stages and settings. ID reads 0x48530106. Its patches are in rel16/, its
functional constraints are ``constraints/hoist_sync_rel16_func.sdc`` and
its sign-off configuration is ``signoff/hoist_sync_rel16.toml`` (name
``hoist_sync-rel16``), which includes the 150 MHz limits of release 1.5.

The faults, each of which breaks a rule of *Hoist-SYNC specification* with
legal input (*Hoist-SYNC design review*, G1 to G3):

- A CODE_DATA read performed in the cycle in which a sweep starts fetched
  the code window again while the sweep took it, so that period's profile
  and sync word were wrong. The code store now holds the read in that cycle.
- After a ring reset, a command that the core started in the cycle after a
  caught code store read completed took that read's result as its own. The
  core now starts no command while a code store access is out.
- Either reset alone cleared the other domain's end of the ring crossing
  asynchronously to that domain's clock, under registers that keep running.
  Each reset now reaches the other end through a synchronizer on that end's
  clock (specification, Resets).

What you see at the ports changes only in these cases and in the timing of
a core reset at the ring (*Hoist-SYNC interface*, Register ring and
Resets): ``core_reset`` shows from the third rising ``ring_clk`` edge after
``rst_n`` falls and the cleared flags from the fifth, and ``ring_clk`` must
run for four rising edges during every reset. A code store read in the six
cycles before a sweep starts delays it by up to six cycles. Outside resets
release 1.6 matches release 1.5 at every port in every cycle but the ID
reads, through the eight testbench runs without a reset (``make
lockstep-16``).

Status: signed off, with a fault that release 1.7 repairs (*Hoist-SYNC
design review*, G8). Use release 1.7 in its place. Its record run gave
SIGNOFF PASS with 30 checks and all 8 goals, and the release run of all
eight configurations at 55a6f7e gave SIGNOFF PASS with 31 checks and 19 of
19 recorded figures equal, every project check and the twelve four-state
runs, with the recorded final DEF 77fbb560 (*Hoist-SYNC runs*, releases 1.6
and 1.7 declared). Its views, written with ``make views`` on
its layout and sign-off run, passed their own checks (the abstract's 885
checks, a neighbour routed into the notch, timing sessions at +0.271 ns and
Liberty arcs within every budget). ``make rel16-views``, which also holds the
abstract to release 1.0's, was not run, because release 1.0's views were not
built in that checkout. The layout is drawn in ``doc/layout_1.6.png``.

Targets
~~~~~~~

Figures come from the record run (*Hoist-SYNC runs*, release 1.6 repair).

=====================================  ==================  ============================
Target (release 1.6)                   Limit               Measured
=====================================  ==================  ============================
Core clock, slow corner, OCV, both     6.667 ns            setup +0.271 ns, hold
modes, every corner                                        +0.117 ns
Port budgets                           absolute values     met, port skew 45 ps
Sweep at P = 8                         1,056 cycles        1,053 cycles, margin 3
Read latency, proved                   6 cycles            6 edges (latency proof)
Sync update                            250 cycles          94 cycles
Per-lag accumulation                   1 cycle             1 cycle
Workload power at 150 MHz              at most 32.35 mW    28.066 mW (typical corner,
                                                           56 MS/s)
Standard-cell area                     at most 801,000     795,036 um2
Ports, pins, pin order, outline        equal to 1.2        equal (frozen check)
Spare plan                             as 1.4              43 groups, each with a
                                                           diode, 188.5 um at most
Clock skew (2% of the period)          at most 0.133 ns    0.099 ns (sign-off),
                                                           0.105 ns (clock report)
Data slew (0.85 ns, physical plan)     met                 0 pins over at sign-off
IR drop                                3% a rail           0.050% VDD, 0.041% VSS
Layers, scan, DRC, LVS                 as 1.5              Metal1 to Metal5, 9 chains,
                                                           DRC and LVS clean
=====================================  ==================  ============================

Changed in this release
~~~~~~~~~~~~~~~~~~~~~~~

- ``hs_code_store`` takes ``sweep_start`` and holds a ring read in its cycle.
- ``hs_regs`` gives ``cmd_ready``, and ``hs_ring`` starts a command only while
  it is 1. The register file's pending and orphan logic is gone.
- The reset synchronizers of both domains no longer take the other reset.
  The ring end's flags have no asynchronous reset and are cleared through
  two flops on ``ring_clk`` from either reset. The registered clear reaches
  the core end through two flops on ``clk``, a ring cycle ahead of the
  cleared request. A core reset leaves the acknowledge as it is until that
  clear comes back, so it never reads as the end of a command.
- ``ring_rst_n`` also feeds a data input, so the release 1.6 constraints give
  it a launching clock, and the sign-off lists the two clears among its
  crossings.
- The testbench has a run ``ring_wait`` that sends 144 accesses with exactly
  four idle ring edges after each update, at every eighth of the ``clk``
  cycle, and requires each to be done. The runs ``code_read_sweep_start``,
  ``reset_ring_code_wait``, ``reset_phase_ring`` and ``reset_phase_core``
  and a crossing monitor need design probes, which the sign-off's bench must
  not have, so they run with ``tb/hoist_sync_probe_tb.sv`` as the top in
  ``make rel16-probes`` (a project check) and ``make rel16-probes-selftest``
  (in ``make check``), where seven runs fail on release 1.5's RTL.
- The mutant proofs take release 1.6's numbers of the same survivors (7, 31,
  92 and 103), and the ring's survivors of release 1.5 are gone.

Known weaknesses
~~~~~~~~~~~~~~~~

- The crossing monitor sees a signal change between the reader's clock
  edges, not the split itself, and it watches the command into the register
  file and the ring's response only. The orderings that the repair relies
  on under metastability were worked edge by edge, not simulated.
- A core reset that ``ring_clk`` does not see leaves the ends of the ring
  crossing out of step until the next ring reset. The documents require the
  ring clock during a reset, and no check holds a host to it.
- The probe runs were run at P = 8. At P = 12 ``code_read_sweep_start``,
  both ``reset_phase`` runs and ``ring_wait`` pass, while
  ``reset_ring_code_wait`` cannot place its frames in the shorter sweep
  ("no time left to update"), so the caught read was not run at P = 12.
- The model's timing corners do not include the delay of up to six cycles
  that a code store read gives a sweep start, so a case that places a read
  near a sweep start needs margin, as ``code_read_sweep_start`` has.
- The flow's final timing reads the worst path 73 ps below the sign-off
  (+0.198 against +0.271 ns), over the target of 50 ps. The gap was not split
  again for this layout. Release 1.5's split found all of its gap in the
  router's extraction (*Hoist-SYNC runs*, release 1.5 extraction split).
- The other weaknesses of release 1.5 stand.

Release 1.5
-----------

Release 1.5 is a 150 MHz speed grade of release 1.4: the same function,
outline, pins, pin order, floorplan and spare plan, with the core clock at
6.667 ns and every port budget, the ring clock and the scan clocks
unchanged. ID reads 0x48530105. Its constraints are
``constraints/hoist_sync_rel15_*.sdc``, its patches, settings and clock
tree stage are in rel15/, and its sign-off configuration is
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

Status: signed off. The release run, ``make signoff`` with ``--release`` on
a clean checkout of 0bd8bb6, built the six releases from nothing in 158
minutes and gave SIGNOFF PASS for each, release 1.5 with 31 checks and all
19 recorded figures equal, with its floorplan check, equivalence, project
checks and twelve four-state runs at 6.667 ns passing (*Hoist-SYNC runs*,
release 1.5 declared). Release 1.5 first gave SIGNOFF PASS in the record
run with 30 checks, once its test cases were counted for 6.667 ns (*Hoist-SYNC runs*, release 1.5 test cases
counted for 6.667 ns, and release 1.5 record run). The locked cases count
the ring's timing in cycles of the 7.5 ns clock, so release 1.5's copy of
the model, the case generator and the testbench counts it in ns and
converts it at the period. The twelve runs, their samples, ring commands and
checks are those of the locked cases, which the patched generator still
writes byte for byte at 7.5 ns. With them the bench, coverage, mutants,
gate-level, power and IR checks and all eight goals pass: the workload takes
28.153 mW against 32.35 mW, and the sweep is 1,053 cycles at 6.667 ns.
Release 1.5's RTL and layout did not change (final DEF e6446eb7). The
release run at 71f3722, before the change, gave SIGNOFF FAIL under
``--release`` on the rows then open, with 24 checks passed, and releases
1.0 to 1.4 gave SIGNOFF PASS again in 159 minutes (*Hoist-SYNC runs*,
release 1.5 release run).

``make rel15-views`` at ae87b13, which writes each release's views from its
own modes, wrote views whose abstract equals release 1.0's in all 175 pins
and the outline. The other records are *Hoist-SYNC runs*, releases 1.4 and
1.5 in lockstep and release 1.5 extraction split. The layout is drawn in
``doc/layout_1.5.png``.

Targets
~~~~~~~

Figures come from the record run of the 6.667 ns cases (*Hoist-SYNC runs*,
release 1.5 record run) unless noted. The layout figures are those of the
record run at d7b624a and the release run at 71f3722 as well.

=====================================  ==================  ============================
Target (release 1.5)                   Limit               Measured
=====================================  ==================  ============================
Core clock, slow corner, OCV, both     6.667 ns            setup +0.246 ns, hold
modes, every corner                                        +0.131 ns
Port budgets                           absolute values     met, port skew 30 ps
Sweep at P = 8                         1,056 cycles        1,053 cycles, margin 3
Read latency, proved                   6 cycles            6 edges (latency proof)
Sync update                            250 cycles          94 cycles
Per-lag accumulation                   1 cycle             1 cycle
Workload power at 150 MHz              at most 32.35 mW    28.153 mW (typical corner,
                                                           56 MS/s)
Standard-cell area                     at most 801,000     800,822 um2
Ports, pins, pin order, outline        equal to 1.2        equal (frozen check)
Spare plan                             as 1.4              43 groups, each with a
                                                           diode, 187.0 um at most
Clock skew (2% of the period)          at most 0.133 ns    0.083 ns (sign-off),
                                                           0.083 ns (clock report)
Data slew (0.85 ns, physical plan)     met                 0 pins over at sign-off
IR drop                                3% a rail           0.060% VDD, 0.046% VSS
Layers, scan, DRC, LVS                 as 1.4              Metal1 to Metal5, 9 chains,
                                                           DRC and LVS clean
Flow against sign-off, worst setup     within 50 ps, or    58 ps (+0.189 against
                                       the rest named      +0.246 ns), all of it the
                                                           router's extraction, 5% more
                                                           capacitance a net
                                                           (extraction split)
=====================================  ==================  ============================

Before the cases were counted for 6.667 ns, the workload ran only at 7.5 ns
(sweep 1,053, update 94), and the power was estimated from release 1.4's
25.50 mW at 28.7 mW by the clock and 29.9 mW with the cells' part also grown
by the 4.96% more cell area. The measured 28.153 mW is below both.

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
- ``rel15/patches/clock_ring.patch`` counts the ring's windows and command
  spacing in ns in the model and the case generator, so release 1.5's cases
  are written for 6.667 ns. The testbench rounds its half period to whole
  picoseconds and times its ring writes from it, clear of the ``clk`` edges.
  ``make rel15-cases-check`` (in ``make check``) shows that the patched
  generator still writes the committed cases byte for byte at 7.5 ns and
  fails on a spoiled one, ``make rel15-case-table`` compares the two sets run
  by run, and ``make rel15-bench-75`` runs release 1.5's RTL on its 7.5 ns
  cases as one of its project checks.
- The four-state runs of each release run at its own period, release 1.5's
  at 6.667 ns, and a run passes only if its log states that period.
- ``make lockstep-15`` runs release 1.4's sources with the same patch and
  requires all twelve runs to pass on both releases.

Known weaknesses
~~~~~~~~~~~~~~~~

- Release 1.5's cases start their samples 1,410 to 2,810 cycles later than
  the 7.5 ns cases, because the ring needs the same time in ns to load the
  codes. From the first sample on, the sample and strobe streams are the
  same cycle for cycle, except for one idle gap of ``ring`` that is 1,610
  cycles longer. No expected word changed.
- The power figure is the workload's at 56 MS/s and with activity from a run
  without cell delays, so glitch power is left out.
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
Its patches, settings and stages are in rel14/, its data slew limit is in
``constraints/hoist_sync_data_slew.sdc``, and its sign-off configuration is
``signoff/hoist_sync_rel14.toml`` (name ``hoist_sync-rel14``).

Its sign-off configuration holds power, setup slack and skew as goals and
freezes ports, pins, pin order and outline against release 1.2. The whole
sign-off at a05add7 with ``--record`` gave SIGNOFF PASS with 30 checks,
with the kit's extra DRC rules: setup +0.407 ns, hold +0.129 ns, skew
0.138 ns, IR 0.05%, 763,011 um2 of cells.
Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 2e97c34, which built the five releases from nothing in 146
minutes and gave SIGNOFF PASS for each, with 30 checks for ``hoist_sync``
and 31 for each of ``hoist_sync-eco``, ``hoist_sync-rel12``,
``hoist_sync-rel13`` and ``hoist_sync-rel14``. Every record was equal in
all 19 figures, and the final 1.4 DEF is the recorded one. Release 1.4's
frozen table against release 1.2 and its 8 goals passed. On the 1.4 layout
the floorplan check, every project check (scan shift through all 9 chains,
the unknown-output checks, the clock report at the sign-off's slow RC
corner, the L utilization, its broadcast record, the read latency proof,
the mutant proofs and the spare check) and the twelve four-state runs
passed, and its final netlist was equivalent to its RTL. ``make
rel14-views`` in the release checkout wrote the 1.4 views, whose abstract
equals release 1.0's in all 175 pins and the outline. The records are
*Hoist-SYNC runs*, release 1.4 power record and release 1.4 release run,
and the layout is drawn in ``doc/layout_1.4.png``.

Two earlier release runs of 1.4 declare nothing. One lost its log to a full
disk and one was ended with its session. The release run of 1.5 at 71f3722
passed release 1.4 again with the same figures. The views written at
2e97c34 had left out the data slew limit of its modes, and ``make
rel14-views`` at ae87b13 wrote them again with it (*Hoist-SYNC runs*,
release 1.5 release run).

Targets
~~~~~~~

Release 1.4 meets its own targets with the figures of its record run at
a05add7, and keeps the other targets of release 1.3 (throughput 1,052
cycles, sync update 95 cycles, the read latency proof, IR 0.05%, signals on
Metal1 to Metal5, 9 chains of 649 to 650 and 91 flops).

=====================================  ==================  =======================
Target (release 1.4)                   Limit               Measured
=====================================  ==================  =======================
Workload power (typical corner)        at most 29.1 mW     25.50 mW (1.3: 32.35)
Setup slack, slow corner, OCV          at least 0.375 ns   +0.407 ns
Hold slack, every corner               0 or more           +0.129 ns
Clock skew                             at most 0.150 ns    0.138 ns (sign-off),
                                                           0.149 ns (clock report)
Ports, pins, pin order, outline        equal to 1.2        equal (frozen check)
Spare plan                             as 1.2, with a      42 groups, each with a
                                       diode a group       diode, 187.3 um at most
Data slew (1.0 ns, physical plan)      met at sign-off     0 pins over
Flow against sign-off, worst setup     within 50 ps        +0.392 against +0.407 ns
=====================================  ==================  =======================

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
- ``make rel14-latency-selftest`` shows the 1.4 latency proof refusing a
  copy whose correlator hold gate misses the final group.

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
pins. The patches and stages of release 1.3 are in rel13/, and its sign-off
configuration is ``signoff/hoist_sync_rel13.toml`` (name
``hoist_sync-rel13``), whose frozen table holds everything but Metal1 to
Metal3 and Via1 to Via2 against release 1.2.

Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ff9ea05, which built and signed off all four releases
from nothing in 110 minutes: SIGNOFF PASS with 31 checks for release 1.3
(its frozen table of 15 items against release 1.2, its 13 goals and the
record included), 31 for releases 1.1 and 1.2 and 30 for release 1.0, each
with its 19 recorded figures equal, and every project check and the
four-state runs passing on all four layouts. On the 1.3 layout the project
checks ran the spare check in its revision mode and the scan check's
self-test on the 1.3 netlist, the mask list (Metal2, Metal3, Via1, Via2)
passed, and the final netlist was equivalent to its RTL. The figures of 1.3
were recorded by its whole sign-off with ``--record`` at 226ac5e (30
checks, with the kit's extra DRC rules). Release 1.3 keeps release 1.2's
setup +0.497 ns, hold +0.104 ns, skew 0.133 ns, 32.35 mW, IR 0.04% and scan
chains. ``make rel13-views`` in the release checkout wrote the 1.3 views,
whose abstract equals release 1.2's in all 175 pins and the outline. The
used spares and new wires are drawn in ``doc/layout_1.3.png`` and
``doc/layout_1.3_patch.png``.

Targets
~~~~~~~

=====================================  ==================  =======================
Target (release 1.3)                   Limit               Measured
=====================================  ==================  =======================
Cells added / removed                  0                   0 / 0
Cells resized / moved                  0                   0 / 0
Nets routed again                      the 18 nets whose   17 (one has no wire)
                                       connections change
Layers changed                         Metal1 to Metal3,   Metal2, Metal3, Via1,
                                       Via1 to Via2        Via2 (4 masks)
Setup / hold slack against 1.2         within 10 ps        0 ps / 0 ps
New path through the patch             met                 +2.270 / +0.609 ns
Clock skew                             1.2's (0.133 ns)    0.133 ns
Complete spare groups left             reported            42 of 43, 120 registers
                                                           over 200 um, worst 270 um
=====================================  ==================  =======================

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
notes*, Release 1.2). ID reads 0x48530102. Nothing changes at the pins. Its
patches are in rel12/patches and its own stages in rel12/, and its sign-off
configuration is ``signoff/hoist_sync_rel12.toml`` (name
``hoist_sync-rel12``).

Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e97f4a1, which built and signed off all three releases
from nothing in 82 minutes: SIGNOFF PASS with 31 checks for release 1.2
(its frozen table against release 1.0 and the record included), 31 for
release 1.1 and 30 for release 1.0, each with its 19 recorded figures
equal, and every project check and the four-state runs passing on all
three layouts. On the 1.2 layout the project checks are scan shift through
all 9 chains, the unknown-output checks, the clock report, the L
utilization, its broadcast record, the read latency proof, the mutant
proofs and the spare check, and its final netlist was equivalent to its
RTL. The figures of 1.2 were recorded by its whole sign-off with
``--record`` on a clean checkout of 087b0bd (30 checks, with the kit's
extra DRC rules). Release 1.2 has setup +0.497 ns, hold +0.104 ns, clock
skew 0.133 ns at sign-off (0.136 ns by the clock report), 32.35 mW and IR
0.04%. ``make rel12-views`` in the release checkout wrote the 1.2 views,
whose abstract equals release 1.0's in all 175 pins and the outline. The
pins' antenna figures differ, as they follow the wiring inside.
*Hoist-SYNC runs* has its layout record and the release run, and the spare
groups and revision ties are drawn in ``doc/layout_1.2.png``.

Targets
~~~~~~~

Release 1.2 meets every target of release 1.0 with the figures of its
record (9 chains of 649 to 650 and 91 flops, starting utilization 46.02%,
the read latency and sync update as release 1.0), and its own targets:

=====================================  ==================  =======================
Target (release 1.2)                   Limit               Measured
=====================================  ==================  =======================
Spare groups, each with every kind     every register      43 groups
Register to nearest complete group     200 um              181.3 um
Spare area, share of standard cells    about 1 to 2%       1.7% (11,859 um2)
Spare inputs on ties of their group    every input         1,075 cells, 430 ties
Revision bits, ties side by side       8                   8
Ports, pins, pin order, outline        equal to 1.0        equal (frozen check)
Setup / hold slack against 1.0         loss over 50 ps     -281 ps / -15 ps, path
                                       named with cause    and cause in the record
=====================================  ==================  =======================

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
+0.119 ns. Its RTL, model and testbench changes are patches in
eco/patches, and its sign-off configuration is
``signoff/hoist_sync_eco.toml`` (name ``hoist_sync-eco``).

Its release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit cd99fbb, which built release 1.0 and then the ECO on its
routed database, and signed off both: SIGNOFF PASS with 31 checks for
release 1.1 (frozen table, own goals and the record included) and 30 for
release 1.0, each with all 19 recorded figures equal. On both layouts the
floorplan check, every project check (equivalence of the ECO netlist with
the patched RTL, scan shift through all 9 chains, the unknown-output
checks, the clock report, the mutant proofs) and the twelve four-state runs
passed. The figures of 1.1 were recorded by the whole sign-off of the same
ECO at 77f04a0 with ``--record`` (30 checks). ``make eco-views`` in the
release checkout wrote the views of both releases, and the abstract of 1.1
equals release 1.0's in all 175 pins and the outline. *Hoist-SYNC runs* has
the ECO record and the release run. The ECO's added and removed cells are
drawn on the layout in ``doc/layout_1.1.png``.

Targets
~~~~~~~

Release 1.1 meets every target of release 1.0 with the figures of its
record (sign-off skew 0.137 ns, own skew 0.131 ns, 32.22 mW, IR 0.05%,
9 chains of 649 to 650 and 91 flops), and its own ECO targets:

=====================================  ==================  =======================
ECO target (release 1.1)               Limit               Measured
=====================================  ==================  =======================
Start cells moved                      0                   0
Cells added / removed                  474 each            213 / 124
Nets routed again                      2% (964)            598 (1.2%)
Setup / hold slack against 1.0         50 ps below         -6 ps / 0 ps
Abstract pins and outline              equal to 1.0        equal, 175 pins
=====================================  ==================  =======================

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
SRAMs) at its frozen L outline of 2211.84 by 1383.48 um. It is the layout
that ``make`` builds from rtl/ and flow/, and its sign-off configuration is
``signoff/hoist_sync.toml`` (name ``hoist_sync``). ``make views`` on that
layout writes the hand-off views, and *Hoist-SYNC integration notes* tells
you how to place and connect the block.

Its release run, ``make signoff`` with ``--release`` on a clean checkout of
commit 40d9eda, rebuilt the block from its sources to GDS and gave SIGNOFF
PASS with 30 checks, in both modes at the slow, typical and fast corners,
with nothing open. The record check was one of the 30 and found all 19
recorded figures equal. The whole sign-off of a clean checkout of 6df706b
with ``--record``, which wrote that record, gave SIGNOFF PASS with 29
checks. In the release run the floorplan check, every project check (the
read latency proof and the clock skew bound included) and the twelve
four-state testbench runs passed. The release run of 1.1 rebuilt release
1.0 and passed it again with the same 19 figures.

The RTL is frozen at commit 43a0828, its last change. From then on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The outline (3,060,036 um2) was solved in the layout from the
measured 682,138 um2 of scan-swapped standard cells and 371,783 um2 of
SRAMs at 46%.

Targets
~~~~~~~

Figures come from the release run unless the run column says otherwise.

=====================================  ==================  =======================  ==========================  ======
Target                                 Limit               Measured                 Run                         Met
=====================================  ==================  =======================  ==========================  ======
Core clock setup, slow, OCV            7.5 ns, 225 ps      +0.778 ns slack          whole sign-off              yes
Hold, every corner                     50 ps               +0.119 ns slack          whole sign-off              yes
Shift mode, both clocks 50 ns          setup and hold      +4.97 / +0.119 ns        whole sign-off              yes
Ring clock, asynchronous crossings     7.5 ns bound        88 crossings bounded     whole sign-off              yes
Port budgets, from mean arrival        2.7 to 20 ns        met, port skew 72 ps     whole sign-off              yes
Clock skew of ``clk`` (plan bound)     150 ps              135 ps (sign-off 140)    ``make ownchecks``          yes
Full scan and clock gating             every flop          5,280 flops, 9 chains    ``make ownchecks``          yes
Static IR drop per rail                3% (designed 1.5%)  0.05%                    whole sign-off              yes
Signal layers                          Metal1 to Metal5    Metal2 to Metal5         whole sign-off              yes
Outline, die area                      3.05 to 3.13 mm2    3.060 mm2                whole sign-off              yes
Outline                                L, 1.6:1, notch     2211.84 x 1383.48 um     layout                      yes
                                       0.45W x 0.5H
Starting utilization over the L        46%                 45.95%                   floorplan check             yes
Read latency to the accumulators       6 cycles            5 edges, proved          ``make prove``              yes
Sync update                            250 cycles          95 cycles                workload run                yes
Per-lag accumulation                   1 cycle             1 cycle                  RTL, workload run           yes
Sweep (P = 8)                          1,056 cycles        1,052 cycles             workload run                yes
Profiles and sync words bit-exact      every word          every word               12 testbench runs           yes
DRC and LVS                            clean               clean                    whole sign-off              yes
=====================================  ==================  =======================  ==========================  ======

The starting utilization counts the netlist that placement starts from,
with every flop already a scan flop and the scan-out buffers in, plus the
seven SRAMs, over the core area of the L (rows less the notch). The IR drop
is fed only where the chip's TopMetal2 straps, 200 um apart, cross the
block's TopMetal1 straps, at the workload's 32.2 mW. Coverage is 99.3% of
lines and 99.0% of branches.

The broadcast record that the requirements ask for (*Hoist-SYNC broadcast
record*) holds 256 nets, the longest routed 2,519 um, with a worst slack
of +1.108 ns. The floorplan, grid, clocks and scan are derived in
*Hoist-SYNC physical plan*.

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

- Mutant 105 survives and is listed in the mutant survivors record. It
  changes only when a waiting code store read is made, which the
  specification leaves free. The sign-off still lists mutants 6, 10, 14 and
  94 as survivors, because its own proof stops after about a minute, and
  the project's proofs in ``make ownchecks`` cover them.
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
