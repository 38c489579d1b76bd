Releases 1.4 and 1.5 in lockstep at 6.667 ns
============================================

Release 1.5 is release 1.4's RTL for a 150 MHz clock, and its one RTL change
is the ID register (0x48530104 in 1.4, 0x48530105 in 1.5). ``make
lockstep-15`` runs both releases' RTL through the 12 runs of the release
testbench with the core clock at 6.667 ns, compares the ports of
``hoist_sync`` cycle by cycle, and compares each run's testbench verdict.
It comes from the same template as ``make lockstep``, which compares
releases 1.3 and 1.4 at 7.5 ns and behaves as before. The checks are
described in *Lockstep checks of two releases*.

What was run
------------

All runs are on commit afc4c1a with the changes of this record in the
working tree, from empty folders under build/lockstep15, on 4 threads (two
Verilator builds of two threads each, side by side)::

    make lockstep-15 LOCKSTEP15_SOURCES=             # 1 min 27 s
    make lockstep-15-selftest LOCKSTEP15_SOURCES=    # 1 min 33 s
    make lockstep LOCKSTEP_SOURCES= LOCKSTEP_DIR=build/lockstep15/rel13-rel14             # 1 min 30 s
    make lockstep-selftest LOCKSTEP_SOURCES= LOCKSTEP_DIR=build/lockstep15/rel13-rel14    # 1 min 17 s

The lockstep files are among the inputs of release 1.1's source copy, which
copies tests/, so each change to them makes make rewrite the sources of
every release from 1.1 to 1.5 before a check. The empty
``LOCKSTEP15_SOURCES`` and ``LOCKSTEP_SOURCES`` take build/rel13/src,
build/rel14/src and build/rel15/src as they stand. They were last written
at 13:36, before these runs, from the release patches of commit afc4c1a,
and the RTL, testbench and cases in them do not depend on the lockstep
files. The 1.4 and 1.5 RTL differ only in the ID value in ``hs_regs.sv``.

The 1.4 build took 69 s and the 1.5 build 73 s, and the 12 runs 7.6 s and
7.5 s. The trace comparison took 3.2 s and the verdict comparison 0.4 s.
The check leaves 544 MB in build/lockstep15 (158 MB of build and 107 MB of
traces for each release), and the self-test another 634 MB.

Results
-------

The traces of 1.4 and 1.5 agree on all 12 runs, and so do the verdicts::

    compare: 1274034 clk cycles and 169910 ring_clk cycles compared in 12 runs, 20 ports at each clk cycle (7 outputs, 13 inputs), 3.2 s
    compare: accepted 9 ID read responses and 6 ID read commands that carry the release's ID
    compare: PASS, 1.5 matches 1.4 in all 12 runs
    verdicts: 11 runs fail on both releases with the same first failure, 1 passes on both
    verdicts: PASS, every run finished and has the same verdict on 1.4 and 1.5
    lockstep-15: PASS, 1.5 matches 1.4 at every port in every cycle but the ID reads at 6.667 ns, and every run has the same verdict and first failure on both (11 runs fail on both releases with the same first failure, 1 passes on both), in 84 s

===================================================  =========  ========  =========  ========  ==========  =========
Run                                                  clk        ring_clk  ID read    ID read   Verdict on  Failures,
                                                     cycles     cycles    responses  commands  both        each
===================================================  =========  ========  =========  ========  ==========  =========
``workload``                                         30,831     4,112     0          0         FAIL        524
``integrate64``                                      103,620    13,819    0          0         FAIL        65
``track,change_mid,miss_hold``                       170,070    22,681    0          0         FAIL        6,231
``zero,int_len_latch,change_strobe,change_est_off``  142,076    18,948    0          0         FAIL        2,326
``edge,change_last,change_back``                     113,579    15,147    0          0         FAIL        2,082
``periods,change_overrun``                           70,158     9,357     0          0         FAIL        2,837
``overrun,change_single,miss_disable``               121,309    16,178    0          0         FAIL        4,648
``ring,change_page``                                 92,725     12,366    4          3         FAIL        2,072
``reset_core``                                       30,672     4,091     0          0         FAIL        515
``reset_ring``                                       19,853     2,648     2          1         FAIL        515
``reset_start``                                      37,205     4,962     3          2         FAIL        1,030
``reset_loop``                                       341,936    45,601    0          0         pass        0
all 12                                               1,274,034  169,910   9          6         11 FAIL     22,845
===================================================  =========  ========  =========  ========  ==========  =========

The 7 outputs and the 13 inputs other than the clocks were compared at
every ``clk`` cycle, and the ring ports at every ``ring_clk`` cycle. Every
one of the 9 ID read responses showed 0x48530104 in 1.4 and 0x48530105 in
1.5, with the other response bits equal. The 6 checked ID reads send each
bench's own ID in the ignored data field of the read command, as in the
1.3 and 1.4 comparison. No other bit differed on any port.

The 11 failing runs fail because the locked cases count the ring's timing
in core clock cycles at 7.5 ns. Each first failure is a profile or sync
word between 101.2 and 190.4 us, the same on both releases to the
character, for example::

    pass  workload      BENCH FAIL on both,   524 failures, the first at 112929.2 ns: sync word 1 at drive cycle 16851: got ca09f98041ffb42f, expected ca094c0041ffba39
    pass  reset_start   BENCH FAIL on both,  1030 failures, the first at 103867.4 ns: profile word 0 at drive cycle 15095: got bin 0 data 00002700002c, expected bin 0 data 000000ffff69

No first failure line holds an ID, so the mapping of 0x48530105 to
0x48530104 in those lines was used only by the self-test.

Clock period and error limit
----------------------------

The release's ``tb/run.sh`` puts ``+period_ns=7.5`` on every run's command
line after the run's name, in release 1.5 as in 1.4, and Verilator takes
the first ``+period_ns``. A plusarg added after the run's name would
therefore be ignored. ``scripts/lockstep_run.sh --period 6.667`` links the
model under another name and puts a short script in its place that starts
it with ``+period_ns=6.667`` first. Every run log states ``clk period
6.667 ns``, and the check fails a run that does not.

In a first run of release 1.4 alone, the 11 failing runs ended with
``%Error: tb/hoist_sync_tb.sv:197: Verilog $stop`` and ``Aborting...`` at
their tenth error. Verilator's error limit of 10 stops the simulation
before the bench's own limit of 10 errors and without the final block, so
none of these traces had its end line. The first version of the check
raised Verilator's limit to 11, which let the bench end each run with
``$finish`` at the same tenth error. That check passed, but compared less
than half the cycles and one ID read. The script now passes
``+max_errors=100000`` and, last on the line, where Verilator takes it,
``+verilator+error+limit+100001``, so every run goes on to the end of its
cases:

==========================  =================  ====================  ====================
Figure                      1.3 and 1.4,       1.4 and 1.5, runs     1.4 and 1.5, runs
                            7.5 ns             stopped at the tenth  to the end of their
                                               error                 cases
==========================  =================  ====================  ====================
clk cycles compared         1,229,383          558,693               1,274,034
ring_clk cycles compared    184,411            74,512                169,910
ID read responses           9                  1                     9
ID read commands            6                  2                     6
runs passing the testbench  12 on both         1 on both             1 on both
==========================  =================  ====================  ====================

No run reached the raised limits or the watchdog, which the check would
fail.

Self-test
---------

All 12 spoiled traces failed with their own message, among them::

    first difference at clk cycle 15415, port prof_data: 1.4 000000000000, 1.5 000000000001
    ID read in the frame shifted from ring_clk cycle 2363 (after clk cycle 17719): 1.4 reads 0x48530104, 1.5 0x48530107, expected 0x48530104 and 0x48530105
    ID read in the frame shifted from ring_clk cycle 2363 (after clk cycle 17719): 1.4 reads 0x48530104, 1.5 0x48530104, expected 0x48530104 and 0x48530105
    no end line after clk cycle 30830, so the simulation did not finish

The 16 spoiled run logs failed with their own message, and the copy with
each release's ID in its first failure line passed::

    the bench verdict differs: 1.4 FAIL, 1.5 pass
    the bench verdict differs: 1.4 pass, 1.5 FAIL
    the number of failures differs: 1.4 524, 1.5 523
    the simulator stopped the 1.5 run: '%Error: tb/hoist_sync_tb.sv:197: Verilog $stop'
    the 1.4 watchdog ended the run: 'BENCH FAIL at 9000001.0 ns: watchdog: run still going after 9000000 ns'
    verdicts: FAIL, the 1.5 testbench was not built, see build/lockstep15/spoiled_verdicts/no_build/after/logs/build.log
    verdicts: 1 first failure line is equal only with the IDs mapped

``tests/lockstep/bad_result_gate.patch`` applies unchanged to a copy of the
1.5 sources and adds ``!cmd_write`` to the enable of the ring's read data
gate. ``make lockstep-15`` on the copy failed. The traces differ in 8 runs,
each at the first response to a write that carries the data of an earlier
read, and the verdicts differ in the same 8. In 5 the number of failures
differs, in 2 the first failure line, and ``reset_loop`` passes on 1.4 and
fails on 1.5::

    FAIL  reset_start
          first difference at clk cycle 916, port ring_so: 1.4 0, 1.5 1
          the frame shifted from ring_clk cycle 113 (after clk cycle 847) is not the response to an ID read: 1.4 response 0x18000000000, 1.5 0x18048530105
    FAIL  reset_start
          the first failure differs:
          1.4 BENCH FAIL at 103867.4 ns: profile word 0 at drive cycle 15095: got bin 0 data 00002700002c, expected bin 0 data 000000ffff69
          1.5 BENCH FAIL at 7630.6 ns: ring command 0 (write 0x11 = 000049c6): response data 48530105 after a write, expected 0
    FAIL  reset_loop
          the bench verdict differs: 1.4 pass, 1.5 FAIL
    lockstep-15: FAIL, the verdicts differ or a run did not finish, the traces differ or could not be compared, in 87 s; see build/lockstep15/bad_result_gate

Releases 1.3 and 1.4 unchanged
------------------------------

``make lockstep`` and ``make lockstep-selftest`` now run from the template.
Their output was compared with a run of the check as committed in 8ed06f7,
on sources from the same release patches. The lines are the same but for folder names, times and
the order in which the two releases' parallel lines interleave::

    compare: 1229383 clk cycles and 184411 ring_clk cycles compared in 12 runs, 20 ports at each clk cycle (7 outputs, 13 inputs), 3.2 s
    compare: accepted 9 ID read responses and 6 ID read commands that carry the release's ID
    lockstep: PASS, 1.4 matches 1.3 at every port in every cycle but the ID reads, in 88 s
    lockstep-selftest: 2 passed, 0 failed

The 12 spoiled traces of the self-test are byte for byte those of the
committed script.

Not covered
-----------

- The lockstep runs are not the release's testbench runs as they stand.
  They raise the bench's and Verilator's error limits, and they replace the
  ``+period_ns=7.5`` of ``tb/run.sh``.
- Release 1.5's own ``tb/run.sh`` still passes ``+period_ns=7.5`` to every
  run, so its testbench runs outside this check are at 7.5 ns, although the
  bench's default is 6.667 ns.
- At 6.667 ns the bench's expected values are wrong from the first failure
  on, so function rests on the port comparison, not on the bench.
- Internal state is not compared, nor are unknown values, a second
  ``ring_clk`` phase, scan mode, or the 1.5 netlist and layout, as in the
  1.3 and 1.4 comparison.
- With the lockstep files changed, the next target that needs a release's
  sources rewrites build/eco/src through build/rel15/src.
