Hoist-SYNC design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across corners and clock domains, the clock and power plans,
and the design's own hazards. A second review of the plan added cases R1 to
R3, and a review of the signed-off layout as a hand-off added L1 to L4.
The code-change rule of release 1.1 was given, with the specification, to a
reviewer who had no part in it before the patch was written, and its cases
are C1 to C6. The spare cells and revision byte of release 1.2 were given,
with the specification and the physical plan, to another such reviewer
before the layout stage was finished, and its cases are S1 to S12. The
metal-only change of release 1.3, with the specification and the spare plan,
went to a fresh reviewer before its patch and stage were written, and its
cases are M1 to M13. The power plan of release 1.4 (physical plan, Power)
went to a fresh reviewer together with its RTL patch, which was drafted
first, before the layout was signed off, and its cases are P1 to P8. That
reviewer found no change of function: the 1.3 and 1.4 RTL ran side by side
on all 12 testbench runs with every output, every gated register and the
read row compared on every edge (X included), six module benches compared
the changed units on random stimulus, and the sweep's measure registers
were compared with 1.3 over all 1,728 input cases. The 150 MHz plan of
release 1.5 (physical plan, Release 1.5 at 150 MHz) went to a fresh reviewer
with the specification and the interface, after its measurement and before
its layout was final, and its cases are F1 to F7. The added register stage
and the holding bank's earlier load then went, with the specification, the
interface, the plan and the RTL change, to another fresh reviewer, and its
cases are F8 to F12. Case F13 was found when release 1.5 was run on the
testbench at its own clock period. Cases G1 to G3 are faults of release 1.5
seen at its ports, which release 1.6 repairs. The repair went, with the
specification, the interface and the RTL change, to a fresh reviewer before
its layout was final, and its cases are G4 to G7. Case G8 is a fault of
release 1.6 under a ring reset that falls at an update edge, which release
1.7 repairs. That repair was not given to a reviewer.
Each row gives the failing case as found, its severity, the fix now in the
specification or the flow, and the test or run that covers it. Run names are those
of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The holding bank drained one result per cycle, but each result needs
       a read and a write of the single-port profile bank. At P = 8 a group
       asks for 16 port cycles in 10, so reads and writes collide.
     - Breaks function
     - One result drains every two cycles, reads and writes alternating,
       2P cycles a group (at most 24 of 32).
     - ``workload`` and ``integrate64``: every profile word against the
       model over integrations of several periods
   * - 2
     - A row-write stall leaves the bank output holding the previous row.
       The read registers capture it again and the row is added twice.
     - Breaks function
     - A row-valid bit travels with each read. Lags accumulate and the code
       window advances only on valid rows.
     - ``workload`` at the full input rate, about 25 stalls a sweep
   * - 3
     - The correlator's clock gate closed at the end of the sweep while the
       last group still drained, and the shadow NCO and delay words sat
       behind the front end's sample-valid gate.
     - Breaks function
     - The correlator's enable covers sweep and drain. The shadow words load
       on their own enable.
     - ``workload`` and ``track`` in gate-level simulation of the
       synthesized and final netlists (clock gates present)
   * - 4
     - A ring read's data reaches the ring domain two or three ring cycles
       after the update, after the next frame has begun to shift out.
     - Breaks function
     - The host waits four ring cycles after an update. The next frame
       carries the data, a ``done`` and a ``taken`` bit, and a code store
       access during a sweep shows ``done = 0`` until it is made.
     - ``ring``: back-to-back frames and code store reads during a sweep
   * - 5
     - The 250-cycle sync window was counted from the end of the drain
       instead of the last accumulator update.
     - Degrades margin, wrong check
     - ``UPDATE_CYCLES`` counts from the last accumulator update to the edge
       that raises ``sync_valid``.
     - ``FIGURE sync_update_cycles`` of ``workload``, goal at most 250
   * - 6
     - A reset of one domain alone left the other side's toggle, so the
       released side replayed the last ring access or ran one with a reset
       frame.
     - Breaks function
     - Either reset clears both ends of the crossing, each synchronized into
       the other domain. Held frame and read data have no reset. Minimum
       reset length 200 ns. Updates during core reset report it and are not
       taken.
     - ``reset_core``, ``reset_ring`` and ``reset_xfer``: each reset alone
       in mid-traffic and in each cycle of a ring transfer, then an access
       right after release
   * - 7
     - A page switch at a strobe either re-correlates the period in its sweep
       against the new page, or lets the ring overwrite a page that the
       sweep still reads.
     - Breaks function
     - Code and page are latched with the buffer half at the strobe that
       starts capture and hold until the sweep ends. A write to a busy page
       is refused.
     - ``ring``: loads the idle page, switches pages around a strobe, and
       expects a refusal at a busy page
   * - 8
     - With silent input every lag sum is 0, the discriminator divides 0 by 0
       and CORDIC takes the phase of (0, 0), so the loop drives the words to
       their limits.
     - Breaks function
     - The update runs only when the prompt magnitude exceeds the threshold
       and the divisor is not 0. The divider defines a zero divisor. Tracked
       bins stay within 1 to 254.
     - ``zero`` (zero and sub-threshold input), ``edge``
   * - 9
     - The read pipeline was tabled as 4 cycles, but the SRAM latches the
       address one edge after the address register, so it is 5, with one
       spare cycle against the limit of 6.
     - Degrades margin
     - Table restated as 5 edges with one spare repeater register.
     - Formal latency property (``make prove``)
   * - 10
     - The 24-bit profile saturation can never fire: 64 periods at 8 bits
       reach only 2^22, so its branch and mutants cannot be covered.
     - Blocks coverage and mutants
     - The clamp stays. The specification derives the bound, and the
       coverage exclusion and any surviving clamp mutant cite it.
     - Coverage report with the cited exclusion
   * - 11
     - The 3% IR-drop limit is the chip's budget, and the block's drop adds
       to the chip grid's own.
     - Degrades margin
     - The block's grid is designed for 1.5%. The integration notes give the
       chip the other half and state the feed points.
     - Sign-off ``ir`` and the project's drop report against 1.5%
   * - 12
     - The throughput target was fixed at 1,056 cycles, the bound for
       P = 8, while P may rise to 12.
     - Blocks a target undetected
     - A second goal holds the sweep to 32G + 32 with G printed by the
       workload run.
     - Goals ``bench_sweep_cycles`` and ``sweep_margin_cycles``
   * - 13
     - The size ceiling of 64,000 cells is twice the estimate, so the size
       check allows 96,000.
     - Degrades margin
     - Not changed, because synthesis settings alone move the count by half.
       Area is held by the frozen outline and the utilization check.
     - Size check, outline, floorplan check
   * - 14
     - The 6-cycle latency and the 250-cycle sync window were in no check.
     - Degrades margin
     - Sync window as a goal from the workload's figure, latency by the
       formal property.
     - As rows 5 and 9
   * - R1
     - The discriminator (E - L)/(E + L) gives only the sign of the error at
       one-chip spacing. At 0.1 and 0.4 chip both give -1, and at alignment
       E + L is 0, so the Kalman filter gets no measurement proportional to
       the offset.
     - Breaks function
     - The discriminator is (L - E)/(E + M + L) on magnitudes, which gives
       the offset itself for a triangular peak. The guard is the prompt
       threshold with a nonzero divisor.
     - ``track``: lock from an offset, and ``model/test_model.py``
       (discriminator linearity)
   * - R2
     - Nothing handled the delay word passing a whole sample. Clamping stops
       tracking, and wrapping moves the peak one bin for one period, so the
       estimator loses it and integrations split targets over two bins.
     - Breaks function
     - The delay word has a 9-bit integer part, latched with each period and
       applied as a circular code offset in its sweep, so peak and bins stay
       in place.
     - ``track``: a drift that carries the delay word across a whole sample
   * - R3
     - The plan did not say which period owns a sample that arrives with the
       strobe, so periods could hold 511 or 513 samples depending on the
       reading.
     - Breaks function
     - A sample valid in the strobe's cycle is the first of the new period.
       The mark travels with the sample through the front end.
     - ``workload`` (strobe coincident with a sample every period) and
       ``periods``
   * - L1
     - The outline was solved for 46% from the synthesized netlist, but the
       next stage swapped all 5,280 flops for scan flops, so placement
       started from 682,057 um2 at 49.5% of the L. The floorplan check
       compared the settings' area with itself.
     - Degrades margin
     - The outline is solved from the scan-swapped database, frozen at
       2211.84 by 1383.48 um, and the floorplan check reads the starting
       utilization from the floorplan stage's DEF.
     - Floorplan check (45.95%, and 49.5% failing on the old outline),
       outline goal, *Hoist-SYNC runs*: outline record
   * - L2
     - The tree was built to 150 ps but sign-off recorded 0.293 ns of skew.
       Its clusters joined registers of neighbouring sample bank channels,
       whose wires ran round the bank between them.
     - Degrades margin
     - Each channel gets its own clock buffer at its east end, the builder
       aims at 80 ps, and the clock report fails above the 150 ps bound
       that the physical plan derives.
     - Clock report in ``make signoff`` (0.135 ns), clock tree record
   * - L3
     - The placer pulled the sample banks' read registers up to 450 um from
       the SRAM pins, which left the 5.3 ns read 0.14 ns of setup slack on
       the larger outline.
     - Degrades margin
     - The 368 read registers are put at their SRAM's pins before global
       placement, as the plan places them.
     - Sign-off setup slack (+0.778 ns), clock tree record
   * - L4
     - Six mutants survived the sign-off's mutant check and rested on
       reasoning alone. Survivor 103 (``last_period`` loads without a result)
       shows only with a CTRL.int_len write in one exact cycle.
     - Blocks coverage and mutants unless handled
     - A testbench run places that write on both sides of the latch edge and
       checks the integration length against the specification. Mutants 6,
       10, 14 and 94 are proved equal to the original from reset. Mutant 105
       changes only when a waiting ring read is made, which the
       specification leaves free, and stays listed.
     - ``zero,int_len_latch`` run, ``formal/mutants/run.sh`` in ``make
       ownchecks``, mutant survivors record
   * - C1
     - One CTRL write of a new code and ``int_len`` 0, made while the last
       period of the old code is the first of its integration (``int_len``
       1), gives that period N = 1. It is read out alone as an old-code
       profile, or counted as an overrun, instead of being discarded.
     - Specification unclear
     - The rule stands, because N is latched at the first lag result and the
       code at the strobe. The specification (Profile accumulator) states the
       outcome and tells you to write the new ``int_len`` after the first
       result of the first new-code period. The interface table has the row.
     - Reviewer's case run on the patched RTL; ``change_mid`` writes code
       and ``int_len`` together
   * - C2
     - The interface row "code change with ``int_len`` = 0, nothing is
       discarded" is false when the running integration latched N > 1 and
       ``int_len`` is written to 0 with the code: its periods are discarded.
     - Specification unclear
     - Two rows now separate an integration of N = 1 from ``int_len``
       written to 0 during one of N > 1, and the specification speaks of the
       N that the integration latched.
     - ``change_single``, ``change_mid``
   * - C3
     - "As if in acquisition when the period starts" cannot hold in time: the
       previous period's update commits after the changed period's strobe.
     - Cosmetic
     - The specification says the estimator takes acquisition with 0 misses
       when it decides on the changed period.
     - ``change_mid``, ``change_last`` (sync words checked word for word)
   * - C4
     - Release 1.0's ``ring`` case switches the page, which is now a code
       change, and the testbenches expect ID 0x48530100.
     - Breaks the regression, not the design
     - The patched model regenerates every case, and the patched testbenches
       expect 0x48530101.
     - ``ring``, ``reset_ring``, ``reset_start`` and the four-state check of
       release 1.1
   * - C5
     - The mark of period p+1 could overwrite the mark that the estimator
       reads when it commits period p.
     - None found
     - At the stated input rate the next sweep's first result comes at least
       about 250 cycles after the commit (sweep 1,052 and update 95 cycles
       against a period of at least 1,365), the same margin that the delay
       word of release 1.0 relies on.
     - ``workload`` at the full input rate with changes in the directed runs
   * - C6
     - "The first swept period after a core reset is not a code change" has
       no effect that you can see, because a reset leaves the estimator and
       the profile as a code change does. A mutant of that register can
       survive. A CTRL write in the strobe's own cycle and a change with
       ``est_enable`` 0 had no directed run.
     - Test gap
     - The reset rule is listed in the release notes as not tested. The
       timed testbench run ``change_strobe`` writes a new code in the
       strobe's own cycle and another one cycle before a strobe, with
       ``est_enable`` 0; it fails on the 1.0 RTL and with either write moved
       by one cycle.
     - ``change_strobe`` (profile grouping only; with the estimator off no
       sync word shows the estimator's state)
   * - S1
     - The 1.2 RTL reads ID 0x48530102, but the model, the testbench, the x-check
       bench and the periphery unit bench of the 1.1 sources still expect
       0x48530101, so the ring runs, the gate simulation and the x-check
       would fail.
     - Blocks sign-off
     - rel12/patches also patch the model (ID and the estimator state in its
       log), the testbench, the x-check bench and the unit benches, and
       the cases are written again by the 1.2 model.
     - The bench, gate simulation and mutants of ``hoist_sync-rel12``; ``ring``
       and ``reset_ring`` read the ID
   * - S2
     - The four-state runs and the RTL x-check load only the clock gate's model,
       so the simulator stops on ``sg13g2_tiehi``.
     - Blocks a project check
     - 1.2 has tie models in its own tb/models. Its four-state runs take that
       folder (``rel12-sim-4state``) and the x-check loads every model of
       tb/models.
     - ``make rel12-sim-4state`` (12 runs) and the x-check steps of ``make
       rel12-ownchecks``
   * - S3
     - The unused revision tie was put beside the used one without legalization,
       and detailed placement moved four pairs 4 to 6 um apart or into
       other rows. Other nets ran Metal2 over the unused pin, so a
       revision would have moved them.
     - Breaks a metal fix
     - The spare stage puts each pair on two free abutting sites nearest to the
       used cell, holds both (FIRM), and puts a Metal2 obstruction over
       the unused cell.
     - The spare check: each pair abuts in one row with exactly one loaded cell
   * - S4
     - Groups were strips of 20 um that legalization spread up to 31 um from
       their anchor, and anchors on the pinned read registers next to the
       sample banks pushed strips into the channels. The worst register
       lay 198 um from its group, close to the 200 um bound.
     - Fragile
     - Each group is one block of four rows, 19.2 um wide, put on free legal
       sites clear of halos and cut rows and held there. The anchors are
       placed for 170 um, which leaves 13 um for register moves.
     - The spare check on the placed layout (CI) and on the final layout (``make
       signoff``)
   * - S5
     - The plan said each anchor is the register nearest to its centre. The
       script picks the register from which its group's farthest register
       is nearest, and the radius and group counts in the text did not
       match the settings.
     - Wrong text
     - The physical plan describes the script's rule and gives the figures of the
       1.2 run.
     - Reading
   * - S6
     - A spare flop's clock is a tie, so a later fix needs a free leaf of the
       right gated domain, the domain's reset and the skew bound. The
       placement stage's unclocked check had to leave the spare flops out,
       and a line of another form in its listing could have passed unread.
     - Metal fix procedure; check
     - The physical plan gives the fix procedure. The wrapper of the check counts
       every item that the warnings announce against the items it read,
       and fails on any other line.
     - A placement run with one functional flop unclocked fails the stage (run
       record of release 1.2)
   * - S7
     - The spare flops are left without dont_touch, on the note that a tree
       builder stops on such a flop, while the router here built its tree
       with one. Nothing but the flow's own behaviour keeps a repair from
       rebuilding them.
     - Risk
     - The flops stay free, as planned, and the spare check counts every
       kind in every group of the final layout. A layout with the flops
       marked dont_touch as well gave the same placed and final DEF, byte
       for byte.
     - The spare check on the final layout (``make signoff``)
   * - S8
     - The plan said a 200 um wire adds well under 0.1 ns. Its own RC is a few
       ps, but its 35 fF costs a ``_1`` gate about 0.2 ns.
     - Wrong text
     - The physical plan gives both figures and says to drive a long wire from
       the group's ``buf_4``.
     - Reading
   * - S9
     - Bits 15:8 were called the release and bits 7:0 the revision, while
       releases 1.0 to 1.2 count in bits 7:0, so a metal revision of 1.2
       reading 0x03 would look like a release 1.3.
     - Wrong text
     - The specification (Identification) and the interface define bits 7:0 as a
       number that every release takes in order, metal-only revisions
       included.
     - Reading
   * - S10
     - Text errors: equivalence and the netlist four-state runs need no spare
       exception, the metal-only layers are Metal1 to Metal5 and Via1 to
       Via4 (TopMetal1 carries the supply), the synthesized netlist holds
       plain flops, and the area column was per count.
     - Wrong text
     - The physical plan is corrected, and the distance is taken between cell
       centres.
     - Reading
   * - S11
     - The groups hold no antenna diode, and a new long wire onto a ``_1`` input
       can break the antenna rule where no diode can be added in metal.
     - Metal fix procedure
     - The physical plan says to mend such a wire with a jumper to a higher
       layer. A diode in each group is not added.
     - Not covered by a run; listed in the release notes
   * - S12
     - The floorplan check of release 1.2 was defined without its DEF, and a
       phony target had no rule.
     - Minor
     - Both are defined in rel12/layout.mk.
     - ``make check`` and ``make signoff``
   * - M1
     - Bit 2 of the miss limit resets to 1 (the limit resets to 4), so its
       register resets to 0 and holds the complement. With bit 2 taken from
       its Q, limit 4 would never end tracking and limit 0 would still end it
       at the first miss: 61 of the 16,384 input cases of the patched cone
       disagree with the 1.3 rule.
     - Blocks the fix
     - The patch takes bit 2 through the group's second inverter. The stage
       takes a register's Q for a bit only where the register's name marks
       its reset value as 0, and stops otherwise.
     - Equivalence of the 1.3 final netlist with the 1.3 RTL (the project's
       and the sign-off's), and the bench runs with limits 0 and 4
   * - M2
     - Once group 23 gives cells it is no longer complete, and 120 registers
       lie over 200 um from a complete group (the farthest 270 um). No group
       can be used without breaking the bound.
     - Plan
     - The 200 um rule holds release 1.2's spare plan. From release 1.3 on
       the spare check reports the distance to the complete groups that
       remain and does not hold it (physical plan, Spares left).
     - The spare check of the 1.3 layout, which reports 42 complete groups
       and 270.0 um
   * - M3
     - The spare check fails any spare that drives a load or reads a design
       net, so make signoff would fail on 1.3, and it counts a group from
       which cells were taken as complete.
     - Blocks sign-off
     - With ``--used`` the check lists used spares, fails one with an open
       input or no load, and counts only untouched groups as complete. Idle
       ties are reported.
     - ``own-spares-used`` and its self-test (a used spare with an open
       input fails)
   * - M4
     - Four of the five limit nets have Metal4 and Via3 in their wiring, so
       routing them anew in Metal1 to Metal3 would change held layers. The
       router did so when the nets were bounded to Metal2-Metal3, and routed
       their branches through Metal4 when left free.
     - Breaks the mask rule
     - A net that only gains a pin keeps its wiring whole, held, and is
       joined by a branch from its driver, which is routed in Metal2-Metal3.
     - The stage's wiring check (new shapes only in the patch layers), the
       frozen check of the sign-off (Via3 up held) and the mask list
   * - M5
     - A branch tapped on a piece of the net that reaches the driver only
       through Metal4 could break the antenna rule at Metal2 or Metal3,
       where no jumper through a held layer can mend it.
     - Antenna
     - Each branch starts at the driver's pin, so it reaches diffusion
       through Metal1 to Metal3 alone. Violations are repaired by jumpers
       only.
     - The stage's antenna check of the routed nets, the final stage's check
       of the whole layout and the sign-off's antenna check
   * - M6
     - The tie nets of group 23 run Metal2 over the pins that the fix uses;
       cutting only their Via1 would short a tie-low onto a design net.
     - Breaks the fix
     - The four tie nets that lose a pin are routed anew as whole nets, and
       ``spare_g23_lo_3``, which loses all its loads, keeps no wire.
     - The sign-off's routing and LVS checks, and the spare check of the
       spares left on those ties
   * - M7
     - The Metal2 keep-out covers the tie-high cell of bit 0, so the move
       cannot be drawn, and afterwards the unused tie-low would lie under
       wire.
     - Blocks the revision byte
     - The stage moves the keep-out from the newly used cell to the newly
       unused one before routing, and the splice carries the blockages.
     - The stage's router check (no violation on the routed nets) and the
       spare check (ties side by side, bit 0 on its tie-high cell)
   * - M8
     - The spare check never looked at which tie a bit uses, so a bit left
       on the wrong tie passes.
     - Test gap
     - The check takes the revision byte and fails a bit on the other tie.
     - Its self-test runs the check with the wrong byte, which fails
   * - M9
     - Special wiring has no end extensions or relative patches, and the
       clock nets' wider spacing would not hold against new wires.
     - Layout
     - The held shapes are taken from the wire's own shapes, with their
       extensions and patches, and clock nets get their extra spacing as a
       halo. Held nets are never written back: the splice keeps their
       release 1.2 text.
     - The splice's checks (held entries equal, connections equal) and the
       sign-off's DRC of the merged GDS
   * - M10
     - New vias and wires next to held ones can break cut spacing or
       end-of-line rules that the router's own check does not see.
     - Layout
     - The merged GDS goes through the kit's DRC deck in the sign-off.
     - The sign-off's DRC
   * - M11
     - The 1.2 model, unit bench and cases take a limit of 0 as 1 and
       expect ID 0x48530102, and one run uses limit 0 to test a drop.
     - Blocks sign-off
     - rel13/patches change the model, the unit bench and the cases; the
       run that tested a drop with limit 0 uses limit 1.
     - The bench, gate simulation and mutants of ``hoist_sync-rel13``
   * - M12
     - A LOOP write between a period's start and its end was not defined,
       and the model refused it.
     - Wrong text
     - The specification says in which cycle the limit is read,
       the interface gives the case of a write in the deciding cycle, and the
       model takes a write of the limit during a period.
     - The estimator unit bench's ``limit write`` scenario (writes one cycle
       before, in and after the commit cycle) and ``miss_hold`` (a write
       during a period)
   * - M13
     - With limit 0 the filter predicts nothing through a blockage of any
       length, and tracking ends only when software clears ``est_enable``
       or changes the code.
     - Wrong text
     - The specification (Drift estimator) says so and tells firmware to
       restore the limit after a hit.
     - ``miss_hold`` and ``miss_disable``
   * - P1
     - The datapath unit bench fails on 1.4 in 8 of 14 steps. Its lint stops
       on Verilator's MULTIDRIVEN for ``lanes``, ``hold`` and ``row_data``,
       whose elements are each written by one gated block of a generate loop.
       Its simulations drive their stimulus on the clock edge, so registers
       on gated clocks see inputs changed at that edge, and it leaves the new
       ``scan_en`` ports open.
     - Breaks a test
     - The 1.4 test patch connects ``scan_en``, drives the stimulus after the
       edge and waives MULTIDRIVEN for those three signals alone.
     - ``tests/unit/datapath/run.sh`` on the 1.4 sources
   * - P2
     - The periphery unit bench instantiates ``hs_ring`` without its new
       ``scan_en`` port and fails to build.
     - Breaks a test
     - The 1.4 test patch connects it.
     - ``tests/unit/periphery/run_tests.py`` on the 1.4 sources
   * - P3
     - The latency proof still models release 1.3: its clock gate passes
       every edge and the only enable it checks is the correlator's, so it
       shows nothing about the read-row gate or any new gate.
     - Weak proof
     - The 1.4 proof patch asserts the enables that the proof relies on,
       the read-row gate's ``read_done`` among them.
     - ``own-latency`` on the 1.4 sources
   * - P4
     - The plan gave 31 gates and 650 um2. The RTL adds 37 gates, about
       1,140 um2.
     - Wrong text
     - Corrected in the physical plan.
     - The 1.4 netlist (46 gates)
   * - P5
     - The plan said the tree builder copies each gate for its clusters. No
       gate was copied.
     - Wrong text
     - The plan now says that a routed tree repair evens the gated branches
       out.
     - ``clock_repair.rpt`` of the 1.4 layout
   * - P6
     - The plan put a gate's enable check half a period early. The gate's
       enable is checked for setup at the next rising edge at the gate.
     - Wrong text
     - Reworded.
     - The sign-off's setup check of the gate pins
   * - P7
     - The estimate overstated the read row (it loads on 33.5% of cycles,
       0.77 mW saved), miscounted the ring and sweep words, gave the tree
       1.0 mW where its own rates give 1.4 mW, and left out the new gates'
       clock pins.
     - Wrong figure
     - Table corrected. The saving stays above the 10% target.
     - The 1.4 sign-off's power (*Hoist-SYNC runs*, release 1.4 power
       record)
   * - P8
     - The data slew derivation gave the setup tables a point at 0.64 ns.
       Their points are 0.52, 1.26 and 2.51 ns.
     - Wrong text
     - Corrected. The limit of 1.0 ns stands.
     - The sign-off's slew check with the 1.4 constraints
   * - F1
     - The bound of 133 ps (2% of 6.667 ns) fails on release 1.4's tree,
       138 ps by the sign-off and 149 ps by the clock report, and the plan
       had no measure for it. Release 1.4's skew stage delays a leaf only if
       every path it launches has 0.55 ns of setup slack, which almost no
       correlator, estimator or profile register has at 6.667 ns.
     - Blocks a target
     - Release 1.5 builds its tree again (physical plan, Skew bound at
       6.667 ns): the sign-off's cut resistance in the flow, no tree net
       across a sample bank, a tree built by skew alone and evened out on
       trial global routes. The skew stage delays no leaf. The sign-off
       reads 0.083 ns.
     - Clock report of ``make signoff`` and the sign-off's skew goal on the
       1.5 layout
   * - F2
     - The class table had no row for the front end, the sign-off's worst
       endpoint (+0.207 ns) was in no listed row, and the repeater trial was
       judged on the flow's extraction while the table used another basis.
     - Wrong text
     - The table names the sign-off's worst path (code window, +0.207 ns),
       has a front-end row, and the trial is also given by the sign-off
       (+0.196 ns against +0.170 ns without the repeater).
     - *Hoist-SYNC runs*, release 1.4 at 150 MHz, and the 1.5 layout record
   * - F3
     - The capture-register reach took 0.19 fF/um of wire. Metal3 carries
       0.205 fF/um at the sign-off's maximum RC, which gives 440 um, not
       470 um.
     - Wrong figure
     - Corrected. The pin's 64 fF limit binds first at 300 um, as before.
     - The sign-off's SRAM read paths (+0.42 to +0.61 ns)
   * - F4
     - The plan gave no power, area, IR drop or ID for release 1.5, and the
       interface's register table had no row for release 1.4 and showed
       0x48530103.
     - Wrong text
     - Added. The ID table lists 1.4 and 1.5, and the register table
       points to it.
     - The ID reads of the lockstep runs (0x48530105), the sign-off's area
       figure
   * - F5
     - The specification, interface and plan gave 133.3 MHz, three samples
       in eight cycles as 50 MS/s, about 8 us for a sweep, and a 150 ps
       bound, all true at 7.5 ns only.
     - Wrong text
     - Each is stated for both clocks.
     - None (text)
   * - F6
     - The testbench keeps three samples in eight cycles, 56.25 MS/s at
       150 MHz, so no run checks the 50 MS/s figures (W at most 22, a sweep
       of at most 1,050 cycles, 224 cycles to spare before period p+2), and
       the power run has 12.5% more samples than real use.
     - Coverage
     - Not changed: the testbench and cases are locked. The specification
       states the bench's rate, and the 50 MS/s figures are derived from the
       sweep formula, which the bench measures at its own rate (1,052).
     - None; listed in the release notes
   * - F7
     - The specification gave the update's fixed schedule as about 150
       cycles at P = 8, while every release's workload run measures 95.
     - Wrong text
     - Corrected to 95 cycles in releases 1.0 to 1.4 and 94 in release 1.5,
       whose last accumulator update comes one edge later.
     - ``bench_sync_update_cycles`` of the workload run
   * - F8
     - With the repeater, ``acc_done`` came one cycle later, and so did the
       end of ``sweep_busy`` and the page's idle status. A CODE_DATA write
       to the swept page pending two cycles after the final accumulator
       update would be taken in release 1.4 and refused in release 1.5.
     - Breaks the port timing
     - ``acc_done`` is the final group's hold load, in release 1.4's cycle,
       and frees the page. The sweep control takes it one edge later for
       its two measures only (``DONE_EARLY``).
     - ``make lockstep-15`` compares every ring response of the 12 runs, but
       no run places a write in that cycle. The latency proof's ``repeat``
       task models the measures.
   * - F9
     - The added registers raise the area of the starting netlist, which
       would solve to a larger outline than the frozen one.
     - None
     - The outline is read from release 1.0's floorplan, as in releases 1.2
       and 1.4, and the starting utilization is 45.97%, within the check's
       46% within one point. The plan says so.
     - Floorplan check of the 1.5 layout in ``make signoff``
   * - F10
     - The holding bank's inputs now come from the accumulators' adders, a
       path the class table did not show.
     - Wrong text
     - The class table counts them with the per-lag accumulation.
     - ``make rel15-classes``
   * - F11
     - The sync window's spare at the testbench's rate was given as 53
       cycles. Three more row writes fit in its sweep, so it is about 50.
     - Wrong figure
     - Corrected.
     - None (text)
   * - F12
     - The interface limited ``smp_valid`` to three in eight cycles at every
       clock, while the specification gives one in three at 150 MHz.
     - Wrong text
     - The interface states both.
     - None (text)
   * - F13
     - The test cases count the register ring's timing in cycles of the
       7.5 ns clock: an access 270 to 330 cycles after its frame starts,
       frames of 307 to 320 cycles and commands 320 cycles apart. The ring
       clock stays at 50 ns, so at 6.667 ns 11 of 12 runs failed on release
       1.4's RTL and on release 1.5's alike. The testbench also timed its
       ring writes from the nominal period, while the simulator makes each
       half period in whole picoseconds, so the ``int_len_latch`` run
       drifted from the simulator's edges by one picosecond a cycle (47 ns
       at edge 46,608) and placed its write a ring cycle off.
     - Blocks the sign-off of 1.5 (test only)
     - Release 1.5's model, case generator and testbench count the ring's
       windows and spacing in ns and convert them at the period. The
       testbench rounds its half period to whole picoseconds and times
       writes from it, clear of the clock edges. The samples, commands and
       checks are those of the 7.5 ns cases.
     - ``make rel15-cases-check`` (the 7.5 ns cases byte for byte),
       ``make rel15-bench-75``, ``make rel15-case-table``, ``make
       lockstep-15`` (12 of 12 on both releases) and the sign-off's bench
   * - G1
     - A CODE_DATA read whose ring update comes 1 to 2 ``clk`` periods after
       the edge that takes a period's 512th sample is performed in the cycle
       in which the sweep starts. The read fetches the code window again
       while the sweep issues its rows, so the whole profile of that period
       is wrong (bins 8 to 71 correlate against the code moved by 64 chips)
       and its sync word misses.
     - Breaks a rule
     - The code store holds a ring read in the cycle of ``sweep_start``. A
       read up to six cycles before it fetches the window again and delays
       the sweep by up to six cycles, which the specification states.
     - ``code_read_sweep_start`` in ``make rel16-probes`` (reads stepped by
       a quarter ``clk`` cycle across the sweep start, profiles and sync
       words against the model)
   * - G2
     - A ring reset 2 to 3 ring cycles after the update of a CODE_DATA read
       that waits for a sweep, then a THRESHOLD read whose command starts in
       the cycle after the waiting read completes: its response shows
       ``done`` with the code word instead of THRESHOLD, because the register
       file reported the caught access as done and the ring took that as
       the new command's result.
     - Breaks a rule
     - The register file gives the ring ``cmd_ready`` and the ring starts no
       command while a code store access is out. The caught access then
       completes into an idle ring, and its ``done`` reaches no command.
     - ``reset_ring_code_wait`` in ``make rel16-probes`` (a THRESHOLD read,
       a CODE_DATA read and a refused CODE_DATA write aimed at every cycle
       from -48 to +48 around the caught read's completion)
   * - G3
     - ``ring_rst_n`` alone cleared the core end of the ring crossing
       asynchronously, while the register file, which samples ``cmd_valid``
       and the command, runs on the core reset alone. In silicon one of its
       flops can load the command and another not, which can leave the code
       store busy for good. ``rst_n`` alone cleared the ring end's flags in the
       same way under the running shift register.
     - Breaks a rule
     - Each reset is asserted asynchronously only in its own domain. It
       reaches the ring end through a synchronizer on ``ring_clk``, and the
       ring end's clear reaches the core end through one on ``clk``, as
       synchronous clears. The sign-off's reset entry gives that reason.
     - ``reset_phase_ring``, ``reset_phase_core`` and the crossing monitor in
       every run of ``make rel16-probes``
   * - G4
     - The first repair passed the acknowledge through a third ``ring_clk``
       flop, to order it after the core reset. A CODE_DATA access on an idle
       code store then ends about 63 ns after its update, past the first
       ring edge, so its response after the four-edge wait showed
       ``done = 0``.
     - Breaks a rule
     - The acknowledge keeps two flops. A core reset no longer clears it:
       the ring end's clear, which the core reset causes, comes back and
       clears it, so it cannot read as the end of a command.
     - ``ring_wait`` (144 accesses with exactly four idle edges, updates in
       every eighth of the ``clk`` cycle, at 6.667 ns and 7.5 ns)
   * - G5
     - A core reset while ``ring_clk`` is stopped is not seen by the ring end,
       which keeps the last request, and the core then performs the command
       again.
     - Wrong text
     - The specification and the interface require ``ring_clk`` to run for
       four rising edges during every reset, which the repair needs, and say
       what happens otherwise.
     - None (text)
   * - G6
     - The ring shift register and the ring's flags are released by two
       synchronizers. When ``ring_rst_n`` rises within the setup time of the
       first edge, the shift register can start at the fourth edge, so a
       frame shifted from the third loses its first bit.
     - Wrong text
     - The documents give the fourth edge for that case, for the ring and
       for the core.
     - None (text)
   * - G7
     - The constraints' comment on the ring crossing named only the two
       toggles.
     - Cosmetic
     - The release 1.6 constraints name the reset clears as well.
     - None (text)
   * - G8
     - ``ring_rst_n`` falls at an update edge, and the shift register's
       asynchronous clear reaches one of its 41 flops before the edge and
       the others after it. The held frame, which has no reset, loads the
       part-cleared frame and the update is taken, so a THRESHOLD write of
       1 is performed as a CTRL write of 1. A fall 0.2 ns before the update
       edge, or before the edge ahead of it, lets the update be taken as a
       read of address 0x00 while the ring is in reset.
     - Breaks a rule
     - The shift register has no asynchronous reset and is cleared while
       ``ring_live`` is low. The held frame loads at every update without
       a command in flight, and the ``ring_rst_n`` port gates only the take
       of the request and its two flags. ``ring_so`` comes from a copy of
       the last bit, which the synchronized ring reset clears at once.
     - ``reset_ring_update`` in ``make rel17-probes`` (the fall 0.2 ns after
       the update edge with the clear split, 0.2 ns before it and before the
       edge ahead of it), which fails on release 1.6 in ``make
       rel17-probes-selftest``
