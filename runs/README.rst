Hoist-SYNC runs
===============

Each row is a run that decided something. Setup WNS is at the slow corner,
hold at the fast corner, both in the functional mode unless noted. Overflow
is the share of the die over capacity after global routing. Area is the
standard-cell area, or the cell area after the layout. The record of each
run is the file named in the last column.

==========  =======  ===================  ========  ====  ========  ========  =====  ==============  ================================
Date        Commit   Stage reached        WNS (ns)  TNS   Hold      Overflow  DRC    Area (um2)      Record
==========  =======  ===================  ========  ====  ========  ========  =====  ==============  ================================
2026-12-23  290cdd8  synthesis, LAGS 8    -         -     -         -         -      594,657         2026-12-23-sizing.rst
2026-12-23  290cdd8  synthesis, LAGS 10   -         -     -         -         -      657,505         2026-12-23-sizing.rst
2026-12-23  290cdd8  synthesis, LAGS 12   -         -     -         -         -      718,252         2026-12-23-sizing.rst
2026-12-23  290cdd8  placement            +0.870    0     -         -         -      -               2026-12-23-first-layout.rst
2026-12-23  290cdd8  GDS                  +0.243    0     +0.041    0.8%      0      750,779         2026-12-23-first-layout.rst
2026-12-23  43a0828  whole sign-off       +0.243    0     +0.041    0.8%      0      750,779         2026-12-23-first-signoff.rst
2026-12-23  92eb08a  mutants only         -         -     -         -         -      -               2026-12-23-mutants.rst
2026-12-23  049fbba  sign-off PASS        +0.263    0     +0.072    0.8%      0      757,744         2026-12-23-frozen-signoff.rst
2026-12-24  6b6e8c4  sign-off PASS, all   +0.263    0     +0.072    0.8%      0      757,744         2026-12-24-release-signoff.rst
2026-12-24  0b9b838  layout, new outline  +0.140    0     +0.071    0.5%      0      -               2026-12-24-outline.rst
2026-12-24  2280b2c  layout, tree fixed   +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-clock-tree.rst
2026-12-24  17a5908  sign-off PASS, all   +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-release-1.0.rst
2026-12-24  c6267a9  mutant survivors     -         -     -         -         -      -               2026-12-24-mutant-survivors.rst
2026-12-24  17a5908  views                +0.778    0     +0.119    0.0%      -      -               2026-12-24-views.rst
2026-12-24  6df706b  sign-off PASS, all   +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-release-1.0.rst
2026-12-24  40d9eda  release PASS, all    +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-release-1.0.rst
2026-12-24  e62bf99  bench, code change   -         -     -         -         -      -               2026-12-24-code-change-bench.rst
2026-12-24  77f04a0  ECO 1.1 sign-off     +0.772    0     +0.119    0.0%      0      749,600         2026-12-24-eco-1.1.rst
2026-12-24  0115754  1.1 mutant proofs    -         -     -         -         -      -               2026-12-24-mutant-survivors-1.1.rst
2026-12-24  cd99fbb  bench, timed change  -         -     -         -         -      -               2026-12-24-code-change-bench.rst
2026-12-24  cd99fbb  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-release-1.1.rst
2026-12-24  cd99fbb  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-24-release-1.1.rst
2026-12-24  8879235  notch neighbour      -         -     -         -         0      -               2026-12-24-notch-neighbour.rst
2026-12-24  d4d6d64  1.2 sign-off, first  +0.497    0     +0.114    0.1%      0      765,243         2026-12-24-release-1.2-layout.rst
2026-12-24  087b0bd  1.2 sign-off PASS    +0.497    0     +0.104    0.1%      0      765,461         2026-12-24-release-1.2-layout.rst
2026-12-24  e97f4a1  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-release-1.2.rst
2026-12-24  e97f4a1  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-24-release-1.2.rst
2026-12-24  e97f4a1  release PASS, 1.2    +0.497    0     +0.104    0.1%      0      765,461         2026-12-24-release-1.2.rst
2026-12-24  05a5602  bench, miss limit 0  -         -     -         -         -      -               2026-12-24-miss-limit-bench.rst
2026-12-24  863f8b3  1.3 metal, stage     +0.784    0     +0.114    0.0%      0      765,461         2026-12-24-release-1.3-metal.rst
2026-12-24  226ac5e  1.3 sign-off PASS    +0.497    0     +0.104    0.0%      0      765,461         2026-12-24-release-1.3-metal.rst
2026-12-24  ff9ea05  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-24-release-1.3.rst
2026-12-24  ff9ea05  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-24-release-1.3.rst
2026-12-24  ff9ea05  release PASS, 1.2    +0.497    0     +0.104    0.1%      0      765,461         2026-12-24-release-1.3.rst
2026-12-24  ff9ea05  release PASS, 1.3    +0.497    0     +0.104    0.0%      0      765,461         2026-12-24-release-1.3.rst
2026-12-25  20c17d5  loop commit bench    -         -     -         -         -      -               2026-12-25-loop-commit-bench.rst
2026-12-25  -        1.4 first layout     +0.351    0     +0.091    -         -      -               2026-12-25-release-1.4-power.rst
2026-12-25  -        1.4 margin 0.65      +0.442    0     +0.115    -         -      -               2026-12-25-release-1.4-power.rst
2026-12-25  bc4be53  1.4 whole sign-off   +0.407    0     +0.128    0.1%      0      761,081         2026-12-25-release-1.4-power.rst
2026-12-25  a05add7  1.4 sign-off PASS    +0.407    0     +0.129    0.1%      0      763,011         2026-12-25-release-1.4-power.rst
2026-12-25  9769fdb  release, disk full   +0.407    0     +0.129    0.1%      0      763,011         2026-12-25-release-1.4-run.rst
2026-12-25  08a4cc6  lockstep 1.3, 1.4    -         -     -         -         -      -               2026-12-25-lockstep-1.3-1.4.rst
2026-12-25  2e97c34  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-25-release-1.4.rst
2026-12-25  2e97c34  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-25-release-1.4.rst
2026-12-25  2e97c34  release PASS, 1.2    +0.497    0     +0.104    0.1%      0      765,461         2026-12-25-release-1.4.rst
2026-12-25  2e97c34  release PASS, 1.3    +0.497    0     +0.104    0.0%      0      765,461         2026-12-25-release-1.4.rst
2026-12-25  2e97c34  release PASS, 1.4    +0.407    0     +0.129    0.1%      0      763,011         2026-12-25-release-1.4.rst
2026-12-25  95a594b  gated latency proof  -         -     -         -         -      -               2026-12-25-latency-proof-gates.rst
2026-12-25  afc4c1a  1.4 RTL at 150 MHz   +0.207    0     +0.099    -         -      775,535         2026-12-25-release-1.5-measure.rst
2026-12-25  -        1.5 first layout     +0.170    0     +0.102    -         -      768,889         2026-12-25-release-1.5-layout.rst
2026-12-25  -        1.5 slew 0.75 ns     +0.020    0     +0.099    -         0      771,170         2026-12-25-release-1.5-layout.rst
2026-12-25  2791382  1.5 repeater         +0.342    0     +0.075    -         -      798,150         2026-12-25-release-1.5-layout.rst
2026-12-25  83b34dc  1.5 early hold load  +0.310    0     +0.132    -         -      802,275         2026-12-25-release-1.5-layout.rst
2026-12-25  d7b624a  1.5 whole sign-off   +0.246    0     +0.131    -         0      800,822         2026-12-25-release-1.5-layout.rst
2026-12-25  -        lockstep 1.4, 1.5    -         -     -         -         -      -               2026-12-25-lockstep-1.4-1.5.rst
2026-12-25  d7b624a  1.5 extraction gap   -         -     -         -         -      -               2026-12-25-extraction-gap-1.5.rst
2026-12-25  71f3722  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-25-release-1.5.rst
2026-12-25  71f3722  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-25-release-1.5.rst
2026-12-25  71f3722  release PASS, 1.2    +0.497    0     +0.104    0.1%      0      765,461         2026-12-25-release-1.5.rst
2026-12-25  71f3722  release PASS, 1.3    +0.497    0     +0.104    0.0%      0      765,461         2026-12-25-release-1.5.rst
2026-12-25  71f3722  release PASS, 1.4    +0.407    0     +0.129    0.1%      0      763,011         2026-12-25-release-1.5.rst
2026-12-25  71f3722  release FAIL, 1.5    +0.246    0     +0.131    -         0      800,822         2026-12-25-release-1.5.rst
2026-12-25  ae87b13  views 1.4, 1.5       +0.246    -     +0.131    -         -      -               2026-12-25-release-1.5.rst
2026-12-25  02d4146  1.5 cases, 6.667 ns  -         -     -         -         -      -               2026-12-25-ring-timing-1.5.rst
2026-12-25  02d4146  record PASS, 1.5     +0.246    0     +0.131    -         0      800,822         2026-12-25-record-1.5.rst
2026-12-26  0bd8bb6  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-26-release-1.5.rst
2026-12-26  0bd8bb6  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-26-release-1.5.rst
2026-12-26  0bd8bb6  release PASS, 1.2    +0.497    0     +0.104    0.1%      0      765,461         2026-12-26-release-1.5.rst
2026-12-26  0bd8bb6  release PASS, 1.3    +0.497    0     +0.104    0.0%      0      765,461         2026-12-26-release-1.5.rst
2026-12-26  0bd8bb6  release PASS, 1.4    +0.407    0     +0.129    0.1%      0      763,011         2026-12-26-release-1.5.rst
2026-12-26  0bd8bb6  release PASS, 1.5    +0.246    0     +0.131    -         0      800,822         2026-12-26-release-1.5.rst
2026-12-26  def82a1  1.6 first layout     +0.265    0     +0.135    -         0      786,820         2026-12-26-repair-1.6.rst
2026-12-26  def82a1  1.6 sign-off         +0.271    0     +0.117    -         0      795,036         2026-12-26-repair-1.6.rst
2026-12-26  ba83932  record PASS, 1.6     +0.271    0     +0.117    -         0      795,036         2026-12-26-repair-1.6.rst
2026-12-26  55a6f7e  record PASS, 1.7     +0.450    0     +0.116    -         0      786,773         2026-12-26-repair-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.0    +0.778    0     +0.119    0.0%      0      748,538         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.1    +0.772    0     +0.119    0.0%      0      749,600         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.2    +0.497    0     +0.104    0.1%      0      765,461         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.3    +0.497    0     +0.104    0.0%      0      765,461         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.4    +0.407    0     +0.129    0.1%      0      763,011         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.5    +0.246    0     +0.131    -         0      800,822         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.6    +0.271    0     +0.117    -         0      795,036         2026-12-26-release-1.7.rst
2026-12-26  55a6f7e  release PASS, 1.7    +0.450    0     +0.116    -         0      786,773         2026-12-26-release-1.7.rst
==========  =======  ===================  ========  ====  ========  ========  =====  ==============  ================================

The records of 049fbba to 17a5908 give no overflow. Their figures were read
later from the global routing log of a rebuild of each commit up to global
routing, with 4 threads where the runs had 8. The rebuilds of 2280b2c and
17a5908 gave the same figure as the logs of the 6df706b and 40d9eda runs,
whose layout they share. The ECO routes its changed nets incrementally and
its log has no overflow figure. Its rows give that of ``make route-overflow``
on the ECO's patched placement (``build/eco/pnr/patch.odb``), routed again
with the flow's global routing settings after its wires were taken off:
52 gcell edges over the adjusted capacity by 135 tracks, 0.0% of the die
above 100% (release 1.0's own global route: 43 edges, 107 tracks, 0.0%).
Release 1.2's rows give its own global route: 203 edges, 398 tracks, 0.1%
of the die above 100%, at the west end of a sample bank channel. Release
1.3's rows give the global route of its 16 routed nets, with every other
net held (741 um, 0.0% of the die above 100%); the stage row's slack is the
flow's nominal extraction and the sign-off row's the sign-off's.

Release 1.4's rows are sign-off figures. Its first two layouts ran on a
working tree that no commit holds (the stages and settings before bc4be53),
and their rows give the sign-off's power, slack and clock checks alone
(25.34 and 24.81 mW). The bc4be53 row is a whole sign-off that failed the
skew goal (0.177 ns). Its global route has 273 gcell edges over the adjusted
capacity by 489 tracks, 0.1% of the die above 100%, at the west end of a
sample bank channel as in release 1.2.

The sign-off figures of the last whole run are kept in ``signoff.csv``,
which ``signoff run --record`` writes.

Release 1.5's rows are sign-off figures, each from ``--only
slack,clocks,electrical,goals`` but the first and the last, which are a
scratch run of those groups and the whole record run. Its layouts without a
commit ran on working trees between the commits named in the record.

Release 1.5 failed its release run at 71f3722 only on its rows then open in
``signoff/pending`` (the verdict without ``--release`` was SIGNOFF OPEN). The
views row gives release 1.5's views' own timing. Its record run at 02d4146,
with the test cases counted for 6.667 ns, passed with every row closed, and
the release run at 0bd8bb6 declared all six releases.

Release 1.6's first layout carried the first repair, with a third acknowledge
flop, which a review rejected. Its whole sign-off failed only on two unlisted
crossings and the missing record. The second row is the whole sign-off of
the final layout before the record, and the third its record run. All three
ran on working trees before the commits named.

Release 1.7's record run ran on a working tree before 55a6f7e whose RTL,
testbench, constraints and layout are those of the commit. The release run
at 55a6f7e declared releases 1.6 and 1.7 and signed off the six before them
again. Its overflow figures are those of the earlier runs of the same
layouts, whose final DEFs are byte for byte equal. They were not read again
from this run's logs.
