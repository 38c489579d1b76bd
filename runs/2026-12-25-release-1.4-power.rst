Release 1.4 power record
========================

Release 1.4 keeps release 1.3's function and cuts its workload power with
clock gates, in a new layout on all layers. The power plan is in the
physical plan (Power), with the measures and their estimates. The tables
below come from ``scripts/power_breakdown.py`` on two sign-off runs: release
1.3's release run (commit ff9ea05, 32.35 mW) and release 1.4's record run
(commit a05add7, ``signoff run signoff/hoist_sync_rel14.toml --record``).
Power is the sign-off's, on the workload run of the testbench (10 periods,
30,604 cycles) at the typical corner.

Result
------

=========================  ==========  ==========  ======================
Figure                     1.3         1.4         Target of 1.4
=========================  ==========  ==========  ======================
Workload power             32.35 mW    25.50 mW    at most 29.1 mW
Setup slack, slow, OCV     +0.497 ns   +0.407 ns   at least +0.375 ns
Hold slack, all corners    +0.104 ns   +0.129 ns   0 or more
Clock skew (sign-off)      0.133 ns    0.138 ns    at most 0.150 ns
Data pins over 1.0 ns      442         0           none
Standard-cell area         765,461     763,011     -
Clock gates                9           46          -
=========================  ==========  ==========  ======================

The workload power is 21.2% below release 1.3's.

Split
-----

=============  =========  ========  =========  =======
Part           before mW  after mW  change mW   change
=============  =========  ========  =========  =======
total             32.354    25.505     -6.849  -21.2 %
clock              7.177     4.997     -2.180  -30.4 %
sequential        15.995    11.077     -4.918  -30.7 %
combinational      6.242     6.490     +0.248   +4.0 %
macro              2.941     2.941     +0.000   +0.0 %
internal          23.486    17.590     -5.896  -25.1 %
switching          8.858     7.905     -0.953  -10.8 %
leakage            0.010     0.010     +0.000   +1.1 %
=============  =========  ========  =========  =======

By unit
-------

The combinational cells of the flat netlist carry no unit in their names,
so the units hold their registers, gates, ties and macros, and the logic
and the clock tree stand apart.

=================  ==================  =========  ========  =========  =========  ============  ===========
Group              Cell kind           before mW  after mW  change mW     change  Cells before  Cells after
=================  ==================  =========  ========  =========  =========  ============  ===========
u_sample_buffer    all                     6.913     3.932     -2.981    -43.1 %          1711         1735
u_correlator       all                     4.908     4.658     -0.251     -5.1 %          1780         1778
u_front_end        all                     2.402     2.157     -0.245    -10.2 %           777          775
u_sweep_ctrl       all                     1.279     0.478     -0.801    -62.6 %           258          266
u_code_store       all                     1.254     1.097     -0.158    -12.6 %           253          254
u_estimator        all                     0.965     0.968     +0.003     +0.3 %           977          976
u_profile_acc      all                     0.677     0.670     -0.007     -1.1 %           785          786
u_ring             all                     0.498     0.106     -0.393    -78.8 %           180          182
u_regs             all                     0.038     0.037     +0.000     -1.0 %           332          333
u_core_reset       all                     0.012     0.012     +0.000     -0.5 %             2            2
u_core_xing_reset  all                     0.012     0.012     +0.000     -0.6 %             2            2
u_ring_reset       all                     0.002     0.002     +0.000     +0.1 %             2            2
u_ring_xing_reset  all                     0.002     0.002     +0.000     +0.1 %             2            2
clock tree         all                     7.151     4.886     -2.265    -31.7 %          1297         1829
top-level glue     all                     6.242     6.490     +0.248     +4.0 %         40256        39411
spare cells        all                     0.000     0.000     +0.000     -2.3 %          1075         1092
fill cells         all                     0.000     0.000     +0.000                    99632        98452
=================  ==================  =========  ========  =========  =========  ============  ===========

Registers and clock gating
--------------------------

================  ============  ===========  =========  ========  =========  =======
Registers         Count before  Count after  before mW  after mW  change mW   change
================  ============  ===========  =========  ========  =========  =======
on clk                    5195         5196     15.917    10.999     -4.918  -30.9 %
on ring_clk                 91           91      0.078     0.078     +0.000   +0.1 %
spare (no clock)            43           42      0.000     0.000     +0.000   -2.3 %
all                       5329         5329     15.995    11.077     -4.918  -30.7 %
================  ============  ===========  =========  ========  =========  =======

=====================  ======  ======  ============
Clock gating on clk    Before   After        Change
=====================  ======  ======  ============
clock edges gated off  52.4 %  73.3 %  +20.9 points
=====================  ======  ======  ============

====================================  =========  ========  =========  =======  ============  ===========
Register group                        before mW  after mW  change mW   change  Edges before  Edges after
====================================  =========  ========  =========  =======  ============  ===========
u_sample_buffer.row_data                  1.884     0.951     -0.933  -49.5 %       100.0 %       33.5 %
u_sample_buffer.hold                      1.235     0.072     -1.163  -94.2 %       100.0 %        1.0 %
u_sample_buffer.lanes                     1.207     0.261     -0.946  -78.4 %       100.0 %        1.0 %
u_correlator.acc_i                        0.393     0.378     -0.015   -3.9 %        34.8 %       34.8 %
u_correlator.acc_q                        0.377     0.377     +0.001   +0.2 %        34.8 %       34.8 %
u_code_store.words                        0.310     0.308     -0.003   -0.9 %       100.0 %      100.0 %
u_correlator.hold_q                       0.253     0.093     -0.160  -63.4 %        34.8 %        1.0 %
u_correlator.hold_i                       0.249     0.100     -0.149  -59.8 %        34.8 %        1.0 %
u_correlator.g_lag[7].u_tree.stage_q      0.162     0.178     +0.017  +10.4 %        34.8 %       34.8 %
u_ring.held_rdata                         0.178     0.001     -0.178  -99.6 %       100.0 %        0.1 %
u_correlator.g_lag[5].u_tree.stage_q      0.165     0.176     +0.011   +6.5 %        34.8 %       34.8 %
u_correlator.g_lag[4].u_tree.stage_q      0.163     0.172     +0.009   +5.5 %        34.8 %       34.8 %
====================================  =========  ========  =========  =======  ============  ===========

SRAM accesses
-------------

The SRAMs' power did not change, and it is 9% of the total, not half. Each
sample bank makes 1,056 accesses a period (32 row writes and 1,024 sweep
reads), which are the fewest that the sweep and the buffer writes need. The
profile banks make their 256 writes and the reads of accumulation (179.2 a
period in this workload, where the first period of an integration reads
none) and read-out (51.2). The code store reads 1,012 words a sweep where
1,010 would serve: its prime reads one word that the last row never uses,
and the third word of the window is unused at the final offset. That costs
about 10 pJ a period and was left.

========================================  ================  ==============  ===============  ===========
Macro                                     Enabled a period  Reads a period  Writes a period  A_CLK edges
========================================  ================  ==============  ===============  ===========
u_code_store.u_sram.u_macro                         1015.2          1012.0              3.2      100.0 %
u_profile_acc.g_bank[0].u_sram.u_macro               281.6           128.0            153.6      100.0 %
u_profile_acc.g_bank[1].u_sram.u_macro               204.8           102.4            102.4      100.0 %
u_sample_buffer.g_bank[0].u_sram.u_macro            1056.0          1024.0             32.0      100.0 %
u_sample_buffer.g_bank[1].u_sram.u_macro            1056.0          1024.0             32.0      100.0 %
u_sample_buffer.g_bank[2].u_sram.u_macro            1056.0          1024.0             32.0      100.0 %
u_sample_buffer.g_bank[3].u_sram.u_macro            1056.0          1024.0             32.0      100.0 %
========================================  ================  ==============  ===============  ===========

Layout runs
-----------

Each run is the release 1.4 flow from synthesis to GDS (about 6 minutes),
judged by the sign-off's power, slack and clock checks.

==================================  =======  ========  =======  =======  ================================
Run                                 Power    Setup     Hold     Skew     Cause of the next change
==================================  =======  ========  =======  =======  ================================
Release 1.2's stages and clock eco  25.34    +0.351    +0.091   0.214    the gated branches of the
                                                                         sample buffer arrive late, and
                                                                         the leaf delays delay launches
Routed tree repair, margin 0.45     -        -         -        -        nominal slack 0.52 ns over a
                                                                         scaled 0.275 ns: the margin
                                                                         sits below the loss
Margin 0.65 ns                      24.81    +0.442    +0.115   0.194    skew read at the sign-off's
                                                                         slow corner is 60 ps above
                                                                         the stage's own measure
Lanes as one word                   25.37    +0.407    +0.128   0.177    the RTL check read the lane
                                                                         array as a memory
Leaf delays at the sign-off's RC    25.50    +0.407    +0.129   0.138    -
==================================  =======  ========  =======  =======  ================================

The first layout ran release 1.2's stages unchanged. Its routed tree had
207 ps of skew on the flow's extraction, the latest registers behind the
new gates of the sample buffer, and release 1.2's leaf delays left 167 ps
and delayed the launch of the phase accumulator's path. The read-row and
held-row gates were split by bank, so that each channel's registers have a
gate of their own. The router's tree repair then evened the routed tree to
126 ps by its own measure. The sign-off's maximum-RC corner scales the
wire capacitance by 1.12, and the broadcast paths into the lag trees lose
up to 0.25 ns there against the flow's nominal extraction, so the last
routed repair aims at 0.65 ns on that extraction.

The sign-off read the skew 40 to 60 ps above the flow's figures. The skew
stage now measures each register's latency as the constraints' helper does
(midway between early and late) on the final extraction scaled to the
sign-off's slow RC corner, and puts a ``buf_1`` ahead of each leaf whose
registers come over 125 ps before the latest one, where the paths that it
launches keep 0.55 ns. That delayed 237 leaves and took the measure from
169 to 128 ps::

    before: 5203 registers of clk, late arrival 1.708 to 1.895 ns, skew 0.187 ns
    after the tree repair: 5203 registers of clk, late arrival 1.748 to 1.897 ns, skew 0.150 ns
    at the sign-off's slow RC corner: 5196 registers, latency 1.716 to 1.885 ns, skew 0.169 ns
    leaves delayed: 237
    after the leaf delays: latency 1.757 to 1.885 ns, skew 0.128 ns at the sign-off's slow RC corner

Timing cost
-----------

The worst setup path at the sign-off is, as in releases 1.2 and 1.3, a
broadcast into a lag tree: ``u_code_store.window[11]`` to
``u_correlator.g_lag[2].u_tree.stage_q[1][6]``, +0.407 ns at the slow corner
(release 1.3: +0.497 ns from ``row_data[146]``). The window bit drives chips
of all eight lag trees over long, loaded nets, which lose most at the
sign-off's maximum-RC corner. The flow's last stage times the same layout at
the sign-off's RC corners (``signoff_rc.rpt``) and gives +0.392 ns, 15 ps
from the sign-off, so the target of 50 ps holds. The gates cost setup in
two ways: the skew stage delays launches where the paths keep 0.55 ns, and
a gated register's clock comes later than a free one's. Hold is +0.129 ns
(1.3: +0.104 ns). The 1.0 ns data slew limit holds on every pin at the
sign-off (0 pins over, against 442 in release 1.3's layout). What the
limit alone cost in area and power was not measured apart.

Checks
------

- The locked testbench passes unchanged, with its ID line alone patched
  (16 of 16 bench items). Coverage and mutants pass (lines 99.86%, branches 99.48%; mutants 86.7% and 90%, survivors 6, 10, 14, 32, 93 and 103).
- The final netlist is equivalent to the 1.4 RTL (eqcheck, registers
  free). A proof against release 1.3's RTL with its ID changed ended
  inconclusive (exit 2): the checker pairs no gated register with an
  ungated one. Function against release 1.3 therefore rests on the
  testbench and on a side-by-side run of both RTLs on all 12 bench runs,
  every output and gated register compared on every edge, which the plan's
  reviewer made and which is not kept as a project check. The kept check
  that followed, ``make lockstep``, compares every port of both RTLs in
  every cycle of the same runs (lockstep record of 08a4cc6).
- The LOOP commit-cycle bench passes on the 1.4 sources.
- Unit benches and the latency proof: the datapath (14 of 14), periphery (11 of 11) and estimator (3,840 cases) benches and the latency proof pass on the 1.4 sources with the 1.4 test and proof patches, and still on 1.3.

Open
----

- The skew holds by 12 ps at the sign-off and by 1 ps in the project's
  clock report at the sign-off's slow RC corner (0.149 ns). The two measures
  disagree by 11 ps, and the flow's nominal extraction read 0.150 ns.
- The front end's pipeline gate still opens on any stage's valid bit (45%
  of cycles). Gates for each stage would save about 0.8 mW more.
- The proof against release 1.3's RTL ended inconclusive, as above.
- The mutant survivors of 1.4's draw are those of earlier releases; their
  proofs for the 1.4 sources are listed in the release notes.
- The 237 leaf delays cost 0.14 mW of clock power (4.86 mW in the run
  before them, 5.00 mW after, on the same RTL).
