Release 1.5 layout
==================

Release 1.5 is release 1.4's function on a 6.667 ns core clock, laid out with
release 1.4's stages and ``rel15/settings.tcl`` (*Hoist-SYNC physical plan*,
Release 1.5 at 150 MHz). Each layout below was built with ``make
rel15-classes``, which also sorts the setup endpoints by class on the flow's
extraction scaled to the sign-off's slow RC corner. The sign-off figures come
from ``signoff run signoff/hoist_sync_rel15.toml --only
slack,clocks,electrical,goals``, and the full sign-off where noted. Area is
the standard-cell area, the layout's design area less the 371,783 um2 of the
seven SRAMs.

Layouts
-------

==  ===========================================  ========  =======  =====  ========  ===========
#   Change                                       Setup     Hold     Skew   Slew      Area (um2)
                                                 (ns)      (ns)     (ns)   misses
==  ===========================================  ========  =======  =====  ========  ===========
1   release 1.4's RTL with the 1.5 ID,           +0.170    +0.102   0.182  9         768,889
    data slew repaired to 0.85 ns
2   repeater trial on 1                          +0.196    +0.112   -      -         797,685
3   1, with the data slew repaired to 0.75 ns    +0.020    +0.099   0.175  0         771,170
    on the flow's extraction (full sign-off)
4   3, with the repeater                         +0.342    +0.075   0.208  0         798,150
5   4, with the holding bank loaded one edge     +0.415    +0.068   0.261  0         794,488
    earlier (release 1.5's RTL)
6   5, with the clock tree built as in the       +0.489    +0.081   0.261  0         805,188
    study on release 1.4's RTL
7   6, with the page freed at the final hold     +0.310    +0.132   0.189  0         802,275
    load (release 1.5's RTL)
8   7, with no tree net across a bank, a tree    +0.284    +0.131   0.081  0         801,040
    skew limit of 0.05 ns and the last repair
    aiming 0.5 ns above the target
9   8, with the last repair aiming 0.4 ns        +0.246    +0.131   0.083  0         800,822
==  ===========================================  ========  =======  =====  ========  ===========

Data slew
~~~~~~~~~

Layout 1 broke the 0.85 ns data slew limit on 9 pins at the sign-off's
corners (worst ``rebuffer9943/A``, 0.936 ns). The layout's repairs work on
the flow's nominal extraction, which carries 1/1.12 of the sign-off's wire
capacitance at its slow corner, so a net repaired to the limit there ends
above it at sign-off. From layout 3 on, the layout reads
``constraints/hoist_sync_rel15_layout_slew.sdc``, which asks 0.75 ns of
every data edge, and the sign-off's electrical check passes.

The broadcast and the repeater
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout 3's full sign-off passed setup by 20 ps, on a broadcast net::

    0.0198 u_sample_buffer.row_data[83]$_DFF_P_ u_correlator.g_lag[4].u_tree.stage_q[1][9]$_DFF_P_
    0.0964 u_code_store.window[5]$_DFFE_PP_ u_correlator.g_lag[6].u_tree.stage_q[1][9]$_DFF_P_

Of the 5.5 ns from the read register's clock pin to the tree stage, about
1.9 ns were wires and their repeaters: 155 fF on the first inverter after
the read register, then 133, 55 and 96 fF inside the compression. The code
window, the other long source of the lag trees, held the next paths. The
same two classes held the worst path of every layout of release 1.4's RTL
at 6.667 ns (*Hoist-SYNC runs*, release 1.4 at 150 MHz).

Layout 4 adds the read pipeline's spare edge, a register of the row and
the window placed among the trees. With everything else as in layout 3,
the two classes rose from -0.01 and +0.10 ns to +0.61 and +0.35 ns on the
flow's extraction, and the sign-off's setup slack from +0.020 to +0.342 ns.
The trial pair 1 and 2, with the older slew setting, gave +0.170 against
+0.196 ns, the worst path of trial 2 being in the front end. The 279
registers and their repair cost about 27,000 um2.

The added edge delayed every output by one cycle, and the locked
testbench's timed run ``int_len_latch`` failed at 7.5 ns (11 of 12 runs
passed), because it places its ring writes from a 39-edge count between the
first read address and the latch of the integration length. Layout 5 takes
the cycle back in the holding bank (*Hoist-SYNC specification*, Throughput
and latency), so every port keeps release 1.4's cycle timing. With it the
locked testbench passes 12 of 12 runs at 7.5 ns (sweep 1,053 cycles, update
94), the datapath unit bench 15 of 15 (with a run of P = 8 behind the
repeater), and the latency proof's ``lags8`` and ``repeat`` tasks pass.

Clock tree
~~~~~~~~~~

Release 1.4's method gave 0.182 to 0.261 ns at sign-off on layouts 1 to 5,
against the bound of 0.133 ns, and the repeater layouts came out worst.
Layout 6 builds the tree with the method that a study found on release
1.4's RTL at 6.667 ns, where it gave 0.081 ns at sign-off: the sign-off's
cut resistance in the flow (20 ohm a via where the platform's RC script
gives 2), the sample arm's gates moved to their registers, channel buffers
with an arm buffer, a tree built by skew alone and evened out on trial
global routes. On release 1.5's RTL the trial routes started at 0.326 ns
and the evening stopped at 0.261 ns, and 1,084 leaf delays of the skew
stage took the area over the limit.

Against a fresh global route of the clock tree stage's database, every
clock net whose delay grew by more than 5 ps from the placement estimate
crossed a sample bank, and no other net did. The repeater puts 159 row and
12 window registers in the bank channels, 101 of them between two banks,
all behind the correlator's gate east of the banks, and six sample buffer
gates have registers on both sides of a bank. The builder's estimate takes
such a wire straight across the bank, while the router runs it round the
bank's east end: a branch of bank 3's hold gate grew from 25 to 216 ps.
Layout 8 moves a gate with registers on both sides of a bank to the east end
of its main channel and gives the registers in another channel a buffer of
their own at that channel's east end. The trial global routes then start at
0.122 ns and are evened to 0.078 ns, the skew stage delays no leaf, and the
sign-off reads 0.081 ns.

Area
~~~~

The repeater and its repair, the 0.75 ns data slew aim and the tree's
channel buffers left layouts 6 to 8 between 801,040 and 805,188 um2,
against the limit of 801,000 um2. Release 1.4's last repair aims 0.65 ns
above the target on the flow's nominal extraction, for the broadcast paths
that the sign-off's maximum RC slowed by up to 0.25 ns. Behind the repeater
those paths have margin, so release 1.5's last repairs aim 0.5 ns (layout
8) and then 0.4 ns (layout 9) above it and size fewer cells.

Whole sign-off of layout 9
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hoist_sync_rel15.toml --record`` at d7b624a, with the
kit's extra DRC rules, closed with::

    figures: synth_cells=39854 die_area_um2=3.06e+06 core_area_um2=2.9824e+06 cell_area_um2=8.0082e+05 wire_length_um=2.5395e+06 period_ns=6.667 setup_slack_ns=0.24622 hold_slack_ns=0.13126 ...
    SIGNOFF OPEN hoist_sync-rel15 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record

DRC (1,328 s), LVS, routing, antennas, equivalence, the RTL comparison,
crossings, clocks (skew 0.083 ns), electrical, the frozen table against
release 1.2 and every timing check passed. The open checks are those that
need the locked cases to pass at 6.667 ns (``signoff/pending``). ``make
rel15-ownchecks`` on the same layout passed scan shift through 9 chains
(685 to 684 and 91 flops), both unknown-output checks, the clock report
(0.083 ns), the L utilization (0.5112), the broadcast record (256 nets,
longest 2,417 um, worst slack +1.339 ns into the repeater), the latency
proof with an update of 94 cycles, the 13 mutant proofs and, after the
spare check learnt to follow ``source``, the spare check (43 groups,
187.0 um). ``make rel15-equiv`` found the final netlist equivalent to the
1.5 RTL, and ``make rel15-views`` wrote the views, whose abstract equals
release 1.0's in all 175 pins and the outline (the antenna figures of 170
pins differ, as in release 1.4).

The flow's timing at the sign-off's RC corners reads +0.189 ns, 57 ps below
the sign-off. On the sign-off's worst path (``tree_row[18]`` into lag tree
5) the flow reads +0.192 ns and the sign-off +0.246 ns. The clock paths
agree within 6 ps and the setup times within 11 ps, so the rest is in the
data path through the tree's compression, which the flow reads about 50 ps
slower on the falling launch. *Hoist-SYNC runs*, release 1.5 extraction
split, later found all of it in the router's extraction.

Not run on layouts 1 to 8: the whole sign-off (but for layout 3), the
project's checks and the views.
