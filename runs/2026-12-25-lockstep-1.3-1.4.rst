Releases 1.3 and 1.4 in lockstep
================================

Release 1.4 adds 37 clock gates to release 1.3's RTL and must keep its
function, with the ID register (0x48530103 in 1.3, 0x48530104 in 1.4) as
the one intended change. The equivalence proof of 1.4 against 1.3 ended
inconclusive (*Hoist-SYNC runs*, release 1.4 power record, Checks), and the
side-by-side simulation that the plan's review made was not kept. ``make
lockstep`` is now that comparison as a project check. It runs both
releases' RTL through the 12 runs of the release testbench, with a trace
module bound into ``hoist_sync``, and compares the ports cycle by cycle.
The check is described in ``tests/lockstep/README.rst``.

What was run
------------

Both runs are on commit 08a4cc6, from an empty build folder, on 4 threads
(two Verilator builds of two threads each, side by side)::

    make lockstep            # 2 min 0 s, of which 74 s for the check and the rest for the release sources
    make lockstep-selftest   # 1 min 16 s

The 12 runs are those of the release's design.json and ``tb/run.sh``
(``workload``, ``integrate64``, ``track,change_mid,miss_hold``,
``zero,int_len_latch,change_strobe,change_est_off``,
``edge,change_last,change_back``, ``periods,change_overrun``,
``overrun,change_single,miss_disable``, ``ring,change_page``,
``reset_core``, ``reset_ring``, ``reset_start``, ``reset_loop``). Each
release's testbench passed all 12. Each build took 63 s and the runs 6 to
7 s. The comparison took 3.5 s. The check leaves about 520 MB in
build/lockstep (158 MB of build and 104 MB of traces for each release),
and the self-test another 540 MB.

Results
-------

The traces of 1.3 and 1.4 agree on all 12 runs::

    compare: 1229383 clk cycles and 184411 ring_clk cycles compared in 12 runs, 20 ports at each clk cycle (7 outputs, 13 inputs), 3.5 s
    compare: accepted 9 ID read responses and 6 ID read commands that carry the release's ID
    compare: PASS, 1.4 matches 1.3 in all 12 runs
    lockstep: PASS, 1.4 matches 1.3 at every port in every cycle but the ID reads, in 74 s

=========================  =========  ========  =========  ========
Run                        clk        ring_clk  ID read    ID read
                           cycles     cycles    responses  commands
=========================  =========  ========  =========  ========
``ring,change_page``       92,707     13,906    4          3
``reset_ring``             18,137     2,721     2          1
``reset_start``            36,891     5,534     3          2
the other 9 runs           1,081,648  162,250   0          0
all 12                     1,229,383  184,411   9          6
=========================  =========  ========  =========  ========

The 7 outputs and the 13 inputs other than the clocks were compared at
every ``clk`` cycle, and the ring ports at every ``ring_clk`` cycle. Every
one of the 9 ID read responses showed 0x48530103 in 1.3 and 0x48530104 in
1.4, with the other response bits equal. No other output bit differed.

One input differs as well. The release 1.4 testbench shifts the value that
it expects from a checked read into the data field of the read command, so
the 6 checked ID reads send 0x48530104 on ``ring_si`` where 1.3 sends
0x48530103. The interface ignores that field for a read (*Hoist-SYNC
interface*, Register ring). The comparator accepts it only in a whole
command frame that reads address 0x00 and carries exactly the two IDs.

Self-test
---------

All 12 spoiled traces failed with their own message, among them::

    first difference at clk cycle 15301, port prof_data: 1.3 000000000000, 1.4 000000000001
    first difference at clk cycle 16734, port ring_so: 1.3 0, 1.4 1
    ID read in the frame shifted from ring_clk cycle 2473 (after clk cycle 16486): 1.3 reads 0x48530103, 1.4 0x48530107, expected 0x48530103 and 0x48530104
    ID read in the frame shifted from ring_clk cycle 2473 (after clk cycle 16486): 1.3 reads 0x48530103, 1.4 0x48530103, expected 0x48530103 and 0x48530104
    the 1.4 trace ends after clk cycle 15300, the other goes on
    no end line after clk cycle 30603, so the simulation did not finish

``tests/lockstep/bad_result_gate.patch`` adds ``!cmd_write`` to the enable
of the ring's read data gate (``u_result_gate``), so a write no longer
clears the read data. ``make lockstep`` on the patched 1.4 copy failed. The
patched testbench failed 8 runs, and the comparison failed the same 8,
each at the first response to a write that follows a read of a non-zero
value. In ``reset_start`` that response
carries the ID of the read before it, which the check refuses because the
last taken command was a write::

    FAIL  reset_start
          first difference at clk cycle 821, port ring_so: 1.3 0, 1.4 1
          the frame shifted from ring_clk cycle 114 (after clk cycle 760) is not the response to an ID read: 1.3 response 0x18000000000, 1.4 0x18048530104
    lockstep: FAIL, the 1.4 testbench failed, the traces differ or could not be compared, in 70 s; see build/lockstep/bad_result_gate

The testbench also catches that patch, so the self-test does not show a
fault that only the lockstep check finds.

Not covered
-----------

- Internal state is not compared. A gated register that holds a wrong
  value is found only once it reaches a port in one of the 12 runs. The
  review's side-by-side run also compared the gated registers.
- The runs use Verilator, a two-state simulator, with the testbench's
  clock period of 7.5 ns and its one ``ring_clk`` phase. Unknown values
  and four-state behaviour of the gates were not compared. The four-state
  testbench runs stay with ``make rel14-sim-4state``.
- ``scan_en`` and ``test_mode`` are 0 in every run, so the gates' scan
  enable and ``scan_out`` (tied to 0 in the RTL) are unexercised.
- The check covers the RTL alone, not the 1.4 netlist or layout.
