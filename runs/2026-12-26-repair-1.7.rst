Release 1.7 repair and record run
=================================

In release 1.6 the ring's shift register kept its asynchronous clear from
the synchronized ring reset, while the held frame, which has no reset,
loaded from it at the update edge and the flags took the update. The flags
see the ring reset only through ``ring_live`` and the registered clear,
three ``ring_clk`` edges later. When ``ring_rst_n`` falls at an update edge
and the clear reaches some of the 41 flops before the edge, the core
performs a frame with only some of its one-bits. An update in the first two
edges of a ring reset is taken as well, with the cleared frame, as a read of
address 0x00. Release 1.7 repairs this in the RTL
(``rel17/patches/rtl.patch``, ID 0x48530107) and is laid out again with
release 1.5's stages and settings.

Test on release 1.6
-------------------

The probe bench's new run ``reset_ring_update`` first pulses ``ring_rst_n``
for 1 ns between ``ring_clk`` edges to see whether the ring reset clears the
shift register there. Where it does, the fall 0.2 ns after the update edge
of a THRESHOLD write of 1 comes with bit 33 of the shift register cleared
0.1 ns before the edge. The second and third trials let ``ring_rst_n`` fall
0.2 ns before the update edge and 0.2 ns before the edge ahead of it. On
release 1.6's RTL with the ID set to 0x07 (``make rel17-probes-selftest``)::

    BENCH FAIL at 21480.6 ns: CTRL 00000001 after the ring reset at the update edge, written 00000000
    BENCH FAIL at 21480.6 ns: the core performed a write of 0x01 while the ring was in reset
    BENCH FAIL at 40030.6 ns: the core performed a  read of 0x00 while the ring was in reset
    BENCH FAIL at 58580.6 ns: the core performed a  read of 0x00 while the ring was in reset

The repair
----------

The shift register has no asynchronous reset and is cleared while
``ring_live`` is low. The held frame loads at every update without a command
in flight, and the ``ring_rst_n`` port gates the take, so only the request,
``taken`` and ``ever_taken`` see the fall at the update edge and none of
them can load a part of the frame. ``ring_so`` comes from a copy of the shift
register's last bit, which the synchronized ring reset clears at once, so it
still reads 0 from the fall. A first version drove ``ring_so`` through a
gate from the synchronized reset. Synthesis then timed a path from
``test_mode`` through the reset synchronizer's bypass to ``ring_so``
against the port's 20 ns output budget and the 6.667 ns crossing bound
(slack -17.5 ns), so that version was dropped before its layout finished.

On release 1.7 (``make rel17-probes``, 18 of 18)::

    [11855.8 ns] reset_ring_update: ring_rst_n falls 0.200 ns from the update edge of write 0x03 = 00000001
    [21480.6 ns] reset_ring_update: CTRL 00000000, THRESHOLD 00000001
    [30405.4 ns] reset_ring_update: ring_rst_n falls -0.200 ns from the update edge of write 0x03 = 00000001
    [40030.6 ns] reset_ring_update: CTRL 00000000, THRESHOLD 00000077
    [48905.4 ns] reset_ring_update: ring_rst_n falls -50.200 ns from the update edge of write 0x03 = 00000001
    [58580.6 ns] reset_ring_update: CTRL 00000000, THRESHOLD 00000077

The sign-off's crossing search finds ``ring_rst_n`` at the three flags, so
the configuration lists it there with the scheme other, ahead of the reset
entry (``listed with a reason, and not verified: other/ring_rst_n``).

Mutant 26
---------

The draw on release 1.7's RTL is release 1.6's but for one survivor, 26:
``ring_update`` stuck at 1 in the held frame's load, so that the frame
reloads at every idle edge without a command in flight. The core reads the
held frame only while a command is in flight, so no run can catch it. A
ring miter of release 1.7 (``formal/mutants/ring_miter_17.sv``) compares
``ring_so`` and ``cmd_valid`` at every step and the command while
``cmd_valid`` is 1, from power-up with both resets asserted, with
``test_mode`` at 0, two ``clk`` rises in each ring cycle and four ring
rises in every reset. A first version compared the command registers at
every step and failed: they also load, unused, at a start that the ring
end's clear cancels. In ``make rel17-ownchecks`` PDR proves mutant 26 in
684 s, and the miter rejects an update taken in the ring reset (the repair
undone) with a trace at step 36.

Record run
----------

``signoff run signoff/hoist_sync_rel17.toml --record``, on a working tree
before 55a6f7e whose RTL, testbench, constraints and layout are those of the
commit::

    PASS  crossings    7 of 7 items passed, 90 s
            note: listed with a reason, and not verified: other/ring_rst_n
    PASS  slack        39 of 39 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 365 s
    PASS  drc          3 of 3 items passed, 1675 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS hoist_sync-rel17: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Release 1.6     Release 1.7
=====================================  ==============  ==============
Setup, slow corner                     +0.271 ns       +0.450 ns
Hold, fast corner                      +0.117 ns       +0.116 ns
Flow's setup at the sign-off RC        +0.198 ns       +0.384 ns
Cell area                              795,036 um2     786,773 um2
Workload power, typical corner         28.066 mW       27.819 mW
Clock skew, sign-off                   0.099 ns        0.090 ns
Port skew                              45 ps           40 ps
Mean ``clk`` latency, slow corner      1.47 ns         1.57 ns
IR drop, VDD and VSS                   0.050%, 0.041%  0.079%, 0.037%
Mutants, all and control               93.3%, 90%      90%, 90%
Lines and branches covered             99.857%,        99.716%,
                                       99.478%         99.351%
Spare groups                           43              41
=====================================  ==============  ==============

The final DEF of the working build is 7cbbee93. The final netlist is
equivalent to the RTL (``make rel17-equiv``). Project checks (``make
rel17-ownchecks``) all pass::

    own-scan                 PASS scan shift: 9 chains, lengths [685, 685, 685, 684, 684, 684, 684, 684, 95], core spread 1
    own-clocks               PASS clock report: clk skew 0.098 ns, ring_clk skew 0.006 ns at the slow corner, within 0.133 ns; ...
    own-broadcast            PASS broadcast record: 256 nets, longest routed 1741 um, worst slack 1.155 ns
    own-latency              PASS latency and sync update: read latency proved, sync_update_cycles 94 (limit 250)
    own-mutants              11 passed, 0 failed
    own-spares-rel17         spares: PASS 41 groups (41 complete), registers within 188.2 um of a complete group, revision 0x07, ...
    own-probes-rel17         rel17-probes: PASS, every run passes with the design probes

The unknown-output checks of the RTL and the netlist and both utilization
checks pass as well. The twelve four-state runs passed at
6.667 ns. ``make lockstep-17``: release 1.7 matches release 1.6 at every
port in every cycle but the ID reads, through the eight runs without a
reset, in 116 s.

N latch at P = 8 to 12
----------------------

A monitor top around release 1.7's bench, in copies of the RTL with
``LAGS`` set to 8 to 12, recorded the edge that takes the period's 512th
valid sample and the edge at which the profile accumulator loads the
integration length, together with the sweep's row reads and row writes. It
ran ``int_len_latch`` and a run that sends the next period's first 16
samples on consecutive cycles, so that a row write falls in the first 32
row reads. The monitor and its runs are not part of the repository.

=====  ======  ==============================  ==============================
P      Groups  Latch edge, no row write        Latch edge, one row write in
                                               the first 32 reads
=====  ======  ==============================  ==============================
8      32      47 (18 latches)                 48 (5 latches)
9      29      47 (18)                         48 (5)
10     26      47 (18)                         48 (5)
11     24      47 (18)                         48 (5)
12     22      47 (18)                         48 (5)
=====  ======  ==============================  ==============================

At every P the period completes at edge 6, the sweep starts at 7, the first
row read is at 8 and group 0's 32nd at 39 (40 with a row write). A row
write measured at edges 25 to 39 delays the latch by one edge, one at 40 to
45 does not. At three samples in eight cycles the next period's first row
write comes at edge 48 at the earliest, after the latch, so the second case
needs a sample rate above the interface's limit. A sweep start delayed by a
code store read, two row writes in the window and clock periods other than
6.667 ns were not measured.
