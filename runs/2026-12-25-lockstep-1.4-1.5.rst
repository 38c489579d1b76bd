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

This record holds two runs. The sections from *What was run* to *Not
covered* are the first run, made while the ID was release 1.5's one RTL
change. *Second run, with the broadcast repeater* records the comparison
by transaction after release 1.5 took the repeater ahead of the lag trees.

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

Second run, with the broadcast repeater
---------------------------------------

Cause
~~~~~

Commit 2791382 sets ``REPEAT_BROADCAST`` to 1 in release 1.5, so the
``g_repeat`` block of ``hs_correlator`` registers the 256-bit sample row
and the code window ahead of the lag trees. The read pipeline has 6 edges
instead of 5, and every lag result reaches the holding bank, the profile
port and the estimator one ``clk`` cycle later. The check of the first run
compares every port in every cycle. On these sources it failed in 11 of the
12 runs at the first profile or sync word, and the verdict comparison
failed in the same 11 runs::

    FAIL  workload
          first difference at clk cycle 15571, port sync_valid: 1.4 1, 1.5 0
          the difference is on neither ring_so nor ring_si, so it cannot be an ID read
    FAIL  workload
          the first failure differs:
          1.4 BENCH FAIL at 112929.2 ns: sync word 1 at drive cycle 16851: got ca09f98041ffb42f, expected ca094c0041ffba39
          1.5 BENCH FAIL at 112935.9 ns: sync word 1 at drive cycle 16852: got ca09f98041ffb42f, expected ca094c0041ffba39

The traces of the two releases were then compared by transaction, to see
what the added edge changes at the ports:

==================  =========================================================
Stream              1.5 against 1.4, 12 runs
==================  =========================================================
sync words          285, equal in order, each 1 ``clk`` cycle later
profile transfers   23,552, equal in order in bin and data. The 21,504 of 84
                    read-outs without a stall are each 1 cycle later. The
                    2,048 of 8 read-outs that ``prof_ready`` stalls are 0,
                    -3, +2 or +4 cycles later
ring responses      equal at the same ``ring_clk`` cycles but for the 9 ID
                    read responses and the 4 responses of 2 ``SWEEP_CYCLES``
                    reads. These read one higher in both fields, 0x041c0404
                    against 0x041d0405
                    in ``workload`` and 0x04040404 against 0x04050405 in
                    ``zero,int_len_latch,change_strobe,change_est_off``.
                    ``UPDATE_CYCLES``, ``COUNTS`` and ``STATUS`` read the same
ring commands       equal but for the 6 ID read commands, as before
inputs              equal in every cycle, ``ring_si`` aside in the ID read
                    commands, and ``scan_out`` equal as well
==================  =========================================================

Every read-out still offers its first word one cycle later. When
``prof_ready`` stalls a read-out, ``hs_profile_acc`` drops the word that
arrives during the stall and reads it again. The bench drives
``prof_ready`` from the case files, either low for a long stretch or high
in two cycles of three. A read-out that starts one cycle later meets that
pattern in another phase, so its transfers fall 3 cycles earlier or 2 or 4
cycles later. In 3 of the 8 read-outs ``prof_ready`` is still low when the
first word comes, and every transfer falls in the same cycle as in 1.4.

The sweep is counted from the edge that loads its first read address to the
edge of its last accumulator update, which the repeater moves one edge
later. Both fields of ``SWEEP_CYCLES`` therefore read one higher, the
largest sweep of ``workload`` 1,053 cycles against 1,052.

Fix
~~~

``make lockstep-15`` now compares by transaction, as *Lockstep checks of
two releases*, Comparison by transaction, describes. The profile transfers
and sync words must match in order and come ``LOCKSTEP15_DELAY`` (1)
cycles later. Each read-out must start one cycle later. A read-out that
``prof_ready`` stalls must follow a replay of the read-out control of
``hs_profile_acc`` in every cycle, in both releases, and every other
transfer must be one cycle later. The ring frames must match at the same
``ring_clk`` cycles, with the ID pair as before and every read of a
register in ``LOCKSTEP15_READ_STEPS`` (``SWEEP_CYCLES=+1``) one higher in
both fields. The inputs must match in every cycle. Any other difference
fails and is listed, a ring difference by register and value. Each run's
transactions are listed in build/lockstep15/transactions.

The verdicts keep their rule for the verdict and the number of failures. A
first failure line must be the same, except that a line naming a profile
or sync word must name a drive cycle one higher and a time one clock
period later. The bench checks a word when it takes it, so the line moves
with the word. It prints the time to 0.1 ns, and the time is accepted
within 0.1 ns of 6.667 ns later. All 11 first failure lines name such a
word, 6.6 or 6.7 ns later. Any other line must still be equal, so a first
failure in a stalled read-out, which would move by another number of
cycles, would fail the comparison. None of the 12 runs has one.

What was run
~~~~~~~~~~~~

The runs are on commit 865a4eb with the changes of this record in the
working tree, from empty folders under build/lockstep15, on 4 threads.
build/rel15/src held 2791382's release 1.5 until 14:50. Then build/rel12/src
to build/rel15/src were rewritten, at 14:50 and again at 15:04, and 865a4eb
changed release 1.5 (*Release 1.5 at 865a4eb* below). The final runs
therefore take a copy of 2791382's 1.5 sources, written as ``rel15-src``
writes them from 2791382's patches, in build/lockstep15/rel15-2791382/src.
Its RTL differs from 1.4's only in ``REPEAT_BROADCAST`` and the ID. The
traces of the final ``lockstep-15`` run are byte for byte those of a run at
14:48 straight on build/rel15/src::

    make lockstep-15 LOCKSTEP15_SOURCES= LOCKSTEP15_AFTER_SRC=build/lockstep15/rel15-2791382/src             # 1 min 30 s
    make lockstep-15-selftest LOCKSTEP15_SOURCES= LOCKSTEP15_AFTER_SRC=build/lockstep15/rel15-2791382/src    # 1 min 28 s
    make lockstep LOCKSTEP_SOURCES= LOCKSTEP_DIR=build/lockstep15/rel13-rel14                                # 1 min 20 s
    make lockstep-selftest LOCKSTEP_SOURCES= LOCKSTEP_DIR=build/lockstep15/rel13-rel14                       # 1 min 17 s

The 1.4 and 1.5 builds took 70 s and 71 s, the 12 runs 8.2 s and 9.8 s,
and the comparison by transaction 5.5 s against 3.2 s cycle by cycle. The
check leaves 544 MB in build/lockstep15 as before, with 1.2 MB of
transaction lists, and the self-test another 673 MB.

Results
~~~~~~~

::

    compare: profile transfers: 23552 in 92 read-outs, each read-out 1 clk cycle later, 21504 transfers outside a stall +1 x 21504
    compare: profile transfers: 2048 in 8 read-outs that prof_ready stalls, each as the read-out control gives it, +0 x 771, -3 x 765, +2 x 256, +4 x 256
    compare: sync words: 285, +1 x 285
    compare: ring frames: 2478, each at the same ring_clk cycles, 9 ID read responses and 6 ID read commands that carry the release's ID, 4 of 4 SWEEP_CYCLES reads +1 in both fields
    compare: shift: profile transfers and sync words 1 clk cycle later in 1.5, but the 8 read-outs that prof_ready stalls start 1 clk cycle later and then follow the read-out control, ring responses unchanged but SWEEP_CYCLES +1 in both fields and the ID reads 0x48530105
    verdicts: 11 runs fail on both releases with the same first failure, in 11 of them 1 clk cycle later in 1.5, 1 passes on both
    lockstep-15: PASS by transaction at 6.667 ns, profile transfers and sync words 1 clk cycle later in 1.5, [...]

===================================================  =========  =========  ============================  =====  ================  =========
Run                                                  Profile    Read-outs  Profile offsets               Sync   SWEEP_CYCLES +1   Failures,
                                                     transfers  (stalled)                                words                     each
===================================================  =========  =========  ============================  =====  ================  =========
``workload``                                         512        2          +1                            9      2                 524
``integrate64``                                      0          0                                        63     0                 65
``track,change_mid,miss_hold``                       6,144      24         +1                            79     0                 6,231
``zero,int_len_latch,change_strobe,change_est_off``  3,328      13         +1                            29     2                 2,326
``edge,change_last,change_back``                     2,048      8          +1                            29     0                 2,082
``periods,change_overrun``                           2,816      11 (3)     +1 x 2,048, -3 x 510,         15     0                 2,837
                                                                           +0 x 258
``overrun,change_single,miss_disable``               4,608      18 (5)     +1 x 3,328, +0 x 513,         33     0                 4,648
                                                                           +2 x 256, +4 x 256, -3 x 255
``ring,change_page``                                 2,048      8          +1                            20     0                 2,072
``reset_core``                                       512        2          +1                            2      0                 515
``reset_ring``                                       512        2          +1                            2      0                 515
``reset_start``                                      1,024      4          +1                            4      0                 1,030
``reset_loop``                                       0          0                                        0      0                 0
all 12                                               23,552     92 (8)                                   285    4                 22,845
===================================================  =========  =========  ============================  =====  ================  =========

Every sync word is one cycle later. The ID reads and commands are those of
the first run. The verdicts and the number of failures of every run are
those of the first run, and ``reset_loop`` passes on both.

========================  ======================  ======================  ======================
Figure                    First run, no           Repeater, check of the  Repeater, check by
                          repeater                first run               transaction
========================  ======================  ======================  ======================
outputs                   equal in every cycle    differ in 11 runs from  equal in order, 1
                                                  the first profile or    cycle later, 8 stalled
                                                  sync word               read-outs as the
                                                                          read-out control gives
ring differences          9 ID reads, 6 ID        not reached in 11 runs  9 ID reads, 6 ID
                          commands                                        commands, 4
                                                                          SWEEP_CYCLES reads +1
first failure lines       equal in 11 runs        differ in 11 runs       equal in 11 runs, 1
                                                                          cycle later
failures, all runs        22,845 on both          22,845 on both          22,845 on both
comparison time           3.2 s                   1.3 s                   5.5 s
result                    PASS                    FAIL                    PASS
========================  ======================  ======================  ======================

Self-test
~~~~~~~~~

All 18 spoiled traces failed with their own message, and all 19 spoiled
run logs, while the copy with each release's ID in its first failure line
passed. Among the messages are a sync word moved one cycle further, a
changed profile word, a moved transfer in a stalled read-out, a
``SWEEP_CYCLES`` read left at its 1.4 value and a first failure line that
is not moved::

    sync word 4 at clk cycle 21032 in 1.4 is 2 clk cycles later in 1.5, expected 1
    profile transfer 256: 1.4 bin 0 data fff3e0fffa01 at clk cycle 25057, 1.5 bin 0 data fff3e0fffa00 at clk cycle 25058
    the 1.5 profile read-out 8 from clk cycle 61560 leaves the read-out control: at clk cycle 64411 prof_valid 0 with bin 2, where the read-out control gives prof_valid 1 with bin 2
    the response shifted from ring_clk cycle 3893 (after clk cycle 29192) after the read of SWEEP_CYCLES (0x0d) is not +1 in both fields: 1.4 0x180041c0404, 1.5 0x180041c0404, expected 0x180041d0405
    1.5 BENCH FAIL at 112929.2 ns: sync word 1 at drive cycle 16851: got ca09f98041ffb42f, expected ca094c0041ffba39

``bad_result_gate.patch`` applied to the copy of 2791382's 1.5 sources.
The check failed as in the first run. The ring responses differ in 8 runs,
each listed by register, the verdicts differ in the same 8, and
``reset_loop`` passes on 1.4 and fails on 1.5::

    FAIL  reset_start
          the response shifted from ring_clk cycle 113 (after clk cycle 847) after the write of CODE_DATA (0x11) differs: 1.4 0x18000000000, 1.5 0x18048530105
    lockstep-15: FAIL, the verdicts differ or a run did not finish, the traces differ or could not be compared, in 76 s; see build/lockstep15/bad_result_gate

Releases 1.3 and 1.4 unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a delay the template and the scripts compare cycle by cycle as
before. The output of ``make lockstep`` and ``make lockstep-selftest`` is
that of the first run but for times and the order of the parallel lines.
On the traces of 1.3 and 1.4 and on the 12 spoiled copies, the comparison
prints what the script of f8e5ee3 prints, and the spoiled copies are byte
for byte the same. The verdict comparison without a delay prints the same
as before on the first run's 1.4 and 1.5 logs and their 17 spoiled copies::

    lockstep: PASS, 1.4 matches 1.3 at every port in every cycle but the ID reads, in 78 s
    lockstep-selftest: 2 passed, 0 failed

Release 1.5 at 865a4eb
~~~~~~~~~~~~~~~~~~~~~~

Commit 865a4eb, made during these runs, loads release 1.5's holding bank at
the edge of a group's last accumulator update (``g_early_hold``). Its
profile transfers and sync words come in the same cycles as in 1.4. The
last accumulator update stays one edge later, so ``SWEEP_CYCLES`` still
reads one higher, and ``UPDATE_CYCLES``, which counts from that update,
reads one lower in both fields (0x005f005f against 0x005e005e). With the
settings of ``lockstep.mk`` the check fails on these sources, and with a
delay of 0 and both read steps it passes. The runs take copies of
build/rel14/src and build/rel15/src of 15:04::

    make lockstep-15 LOCKSTEP15_SOURCES= LOCKSTEP15_BEFORE_SRC=build/lockstep15/snap/rel14 \
        LOCKSTEP15_AFTER_SRC=build/lockstep15/head/src-1.5 LOCKSTEP15_DIR=build/lockstep15/head-default     # 1 min 27 s
    lockstep-15: FAIL, the verdicts differ or a run did not finish, the traces differ or could not be compared, in 85 s; see build/lockstep15/head-default

    make lockstep-15 LOCKSTEP15_SOURCES= LOCKSTEP15_BEFORE_SRC=build/lockstep15/snap/rel14 \
        LOCKSTEP15_AFTER_SRC=build/lockstep15/head/src-1.5 LOCKSTEP15_DIR=build/lockstep15/head \
        LOCKSTEP15_DELAY=0 'LOCKSTEP15_READ_STEPS=SWEEP_CYCLES=+1 UPDATE_CYCLES=-1'                         # 1 min 30 s
    lockstep-15: PASS by transaction at 6.667 ns, profile transfers and sync words in the same clk cycles in 1.5, ring responses unchanged but SWEEP_CYCLES +1 and UPDATE_CYCLES -1 in both fields and the ID reads 0x48530105, [...]

    make lockstep-15-selftest with the same settings                                                        # 1 min 56 s
    lockstep-15-selftest: 3 passed, 0 failed

With the settings of ``lockstep.mk`` 11 runs fail, each with every
read-out and word 0 cycles later where 1 is expected, and the first failure
lines are not moved. With a delay of 0 the 8 stalled read-outs follow the
read-out control from the same first cycle, every transfer comes in its 1.4
cycle, and the verdicts and first failure lines are equal in all 12 runs.

Not covered
~~~~~~~~~~~

- ``lockstep.mk`` holds the settings of 2791382. On the sources of 865a4eb
  ``make lockstep-15``, and with it ``make check``, fails until
  ``LOCKSTEP15_DELAY`` is 0 and ``LOCKSTEP15_READ_STEPS`` also lists
  ``UPDATE_CYCLES=-1``.
- The values of ``prof_bin``, ``prof_data`` and ``sync_word`` between
  transactions are not compared, and ``prof_data`` only in transfers.
- The replay of the read-out control is written from ``hs_profile_acc``.
  A change to that control must be carried into the replay, or the check
  fails on both releases.
- A first failure in a stalled read-out would not move by one cycle and
  would fail the verdict comparison. None of the 12 runs has one.
- The times above are for 4 threads while other work ran on the machine.
  What the first run lists as not covered still holds.
