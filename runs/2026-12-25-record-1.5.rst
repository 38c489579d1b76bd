Release 1.5 record run
======================

With its cases counted for 6.667 ns (*Hoist-SYNC runs*, release 1.5 test
cases counted for 6.667 ns) and its rows taken out of ``signoff/pending``,
release 1.5 was signed off whole with ``--record``::

    signoff run signoff/hoist_sync_rel15.toml -j 8 --record

It ran from 22:13 to 22:36 UTC on the working tree of commit 02d4146, with
release 1.5's layout unchanged (final DEF e6446eb7). The one later change in
that commit is the text of the cases' README in release 1.5's copy, which no
check reads. The verdict::

    PASS  bench        16 of 16 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  power        4 of 4 items passed, 236 s
    PASS  gatesim      24 of 24 items passed, 261 s
    PASS  ir           2 of 2 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hoist_sync-rel15: 30 passed; not applicable: rebuilt, levels, faults, record

The other 22 checks passed as in the record run at d7b624a, with the same
figures. The rows that were open before:

=============================  =========================  ==========================
Item                           Limit                      Figure
=============================  =========================  ==========================
bench                          16 runs and checks         16 of 16
coverage                       90% lines and branches     99.857% and 99.481%
mutants                        85% all, 70% control       86.667% and 90%
gate-level runs                24                         24 of 24
workload power, typical        at most 32.35 mW           28.153 mW
IR drop, VDD and VSS           at most 3%                 0.060% and 0.046%
bench_sweep_cycles             at most 1,056              1,053
sweep_margin_cycles            at least 0                 3
bench_sync_update_cycles       at most 250                94
=============================  =========================  ==========================

The power figure is that of the workload run, three samples in eight cycles
(56 MS/s at 150 MHz, above the specification's 50 MS/s), with the clock at
6.666 ns, the testbench's period rounded to whole picoseconds; the sign-off
judges it against 6.667 ns. Against the estimate of 28.7 to 29.9 mW from
release 1.4's 25.50 mW, the measured figure is lower. The worst drop is
0.721 mV on VDD and 0.548 mV on VSS, near (804, 1074) and (803, 1115) um.

The record now holds 17 figures of release 1.5, with power and the three
bench figures that the failing runs had left out. The release run that
declares release 1.5 compares them.
