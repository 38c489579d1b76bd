Release 1.6 repair and record run
=================================

Release 1.5 had three faults, each seen at its ports with legal input: a
CODE_DATA read performed in the cycle in which a sweep starts corrupted that
sweep, a command started right after a caught code store read completed
took that read's result, and either reset alone cleared the other domain's
end of the ring crossing asynchronously under registers that keep running.
Release 1.6 repairs them in the RTL (``rel16/patches/rtl.patch``, ID
0x48530106) and is laid out again with release 1.5's stages and settings.

Tests on release 1.5
--------------------

The new runs were first run on release 1.5's RTL with the ID set to
0x06 (``make rel16-probes-selftest``). Each fails on its fault::

    code_read_sweep_start fails on release 1.5: profile word 3584 at drive cycle 65710:
        got bin 0 data fffbd9fffd83, expected bin 0 data fffc7bfffdf3
    reset_ring_code_wait fails on release 1.5: ring command 202 (read 0x03):
        read 0000c322, expected 0002a5a5
    reset_phase_ring fails on release 1.5: crossing: bench.dut.u_regs.cmd_valid changed
        at 9522.798 ns, 0.417 ns after a rising edge of clk, with core_rst_n high
    reset_phase_core fails on release 1.5: crossing: bench.dut.u_ring.response changed
        at 5458.754 ns, 3.125 ns after a rising edge of ring_clk, with ring_rst_sync_n high

reset_core, reset_start and reset_loop fail on the same monitor, because they
assert ``rst_n`` alone. With the monitor off, all twelve old runs pass on
release 1.5.

The repair
----------

The code store holds a ring read in the cycle of ``sweep_start``. The
register file gives the ring ``cmd_ready``, and the ring starts no command
while a code store access is out. Each reset is asserted asynchronously
only in its own domain and reaches the other end of the crossing through a
two-flop synchronizer on that end's clock.

A fresh review of the first repair found that its third acknowledge flop
made every CODE_DATA access on an idle code store miss the four-edge wait:
the access ends about 63 ns after its update, past the first ring edge. The
run ``ring_wait`` fails on that version::

    BENCH FAIL at 7230.6 ns: write 0x11 = 00001000 not done within the update wait:
        response 08000000000, expected done, taken and data 00000000

The acknowledge keeps two flops now. A core reset leaves it as it is, and
the ring end's clear, which the core reset causes, comes back and clears it
(*Hoist-SYNC design review*, G4). The review's other findings are text
(G5 to G7).

The sign-off's bench must not reach inside the design (``bench/inside``) and
allows 12 runs, so the probes and the four runs that use them moved to
``tb/hoist_sync_probe_tb.sv``. A first record run drew a survivor that no
run saw, ``ring_live`` stuck at 1 in the ring end's clear; ``ring_wait`` now
resets each domain alone after a performed read and requires a cleared
response, and fails on that mutant::

    BENCH FAIL at 347625.9 ns: response after ring_rst_n alone 18000000400,
        expected done, taken, refused, core_reset and data 0

Record run
----------

``signoff run signoff/hoist_sync_rel16.toml --record`` ran from 15:04 to
15:29 UTC on the working tree that became ba83932, before the reset check of
``ring_wait`` was added, with the final DEF 77fbb560::

    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hoist_sync-rel16: 30 passed; not applicable: rebuilt, levels, faults, record

===============================  ==================  ==================
Figure                           Release 1.5         Release 1.6
===============================  ==================  ==================
setup, slow corner               +0.246 ns           +0.271 ns
hold, fast corner                +0.131 ns           +0.117 ns
clock skew (sign-off)            0.083 ns            0.099 ns
standard-cell area               800,822 um2         795,036 um2
workload power, typical          28.153 mW           28.066 mW
IR drop, VDD and VSS             0.060%, 0.046%      0.050%, 0.041%
coverage, lines and branches     99.857%, 99.481%    99.857%, 99.478%
mutants, all and control         86.667%, 90%        90%, 90% (93.333%, 90%
                                                     with the reset check)
sweep, update                    1,053, 94           1,053, 94
===============================  ==================  ==================

The mutant survivors of that run are 3, 7, 31, 92 and 103. With the reset
check of ``ring_wait`` added (ba83932), the groups that the testbench feeds
ran again with ``--only lock,design,bench,mutants,coverage,gatesim,power``:
7 passed, mutants 93.333% (28 of 30) and 90% (18 of 20), coverage 99.857% and
99.478%, 28.066 mW, and the survivors are 7, 31, 92 and 103. The project's
proofs cover 7, 31 and 92, as they covered release 1.5's 6, 32 and 93
(``make rel16-ownchecks``, 9 of 9), and 103 is release 1.5's 103, which only
lets a waiting code store read run sooner.

Project checks of release 1.6 (``make rel16-ownchecks``): scan shift
through 9 chains (685, 684 and 94 flops), unknown outputs after reset on the
RTL and the netlist, clock report 0.105 ns, L utilization, broadcast record
(``doc/broadcast_record_1.6.rst``), latency proof 5 of 5, mutant proofs 9 of
9, spares 43 groups within 188.5 um, and the probe bench 17 of 17. The
four-state runs passed 16 of 16 at 6.667 ns. The final netlist is
equivalent to the RTL. ``make lockstep-16``: release 1.6 matches release 1.5
at every port in every cycle but the ID reads, through the eight runs
without a reset.

At P = 12
---------

With ``LAGS`` set to 12 in a copy of release 1.6's RTL, the probe bench
passes ``code_read_sweep_start``, ``reset_phase_ring``, ``reset_phase_core``
and ``ring_wait``. ``reset_ring_code_wait`` stops with ``no time left to
update read 0x03``, because it places its frames for the sweep of P = 8, so
the caught read was not run at P = 12.

Clean checkout
--------------

On a clean clone of 2f7bb30, with an empty build folder and an empty HOME,
release 1.6's part of ``make signoff`` ran as its own commands: ``make
rel12-gds`` (for the frozen table), ``make rel16-gds``, the feed point check,
``make rel16-equiv``, ``signoff run signoff/hoist_sync_rel16.toml
--release``, the floorplan check, ``make rel16-ownchecks`` and ``make
rel16-sim-4state``. All passed in 3,298 s::

    equiv: PASS
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync-rel16: 31 passed; not applicable: rebuilt, levels, faults
    own-probes-rel16         rel16-probes: PASS, every run passes with the design probes
    12 passed, 0 failed
    clean16: all steps passed in 3298 s

The final DEFs are 77fbb560 (release 1.6) and 7910299d (release 1.2), those
of the working builds. ``.ci/run`` on another clean clone of 2f7bb30 passed
18 of 18 checks in 47 minutes, beside that run.

Not run
-------

The release run of all seven configurations on a clean checkout was not
made, because it takes about three hours. ``make rel16-views`` was not run,
because release 1.0's views were not built on this machine; ``make views``
on release 1.6's layout wrote its views and passed their checks (885 abstract
checks, the notch neighbour, timing sessions at +0.271 ns, Liberty arcs
within every budget). The flow's gap to the sign-off, 73 ps, was not split
again for this layout.
