Hoist-SYNC interface
====================

This document gives what you see at the ports and registers of
``hoist_sync``, fully enough to verify the block from. Formats and
algorithms are in *Hoist-SYNC specification*. Every input is sampled and
every output is driven at the rising edge of its clock.

Ports
-----

========================  ===  =====  ============  ==========================================
Port                      Dir  Width  Clock         Function
========================  ===  =====  ============  ==========================================
``clk``                   in   1                    core clock, 133.3 MHz (150 MHz from 1.5)
``rst_n``                 in   1      async         core reset, active low
``smp_i``                 in   10     ``clk``       sample I, signed
``smp_q``                 in   10     ``clk``       sample Q, signed
``smp_valid``             in   1      ``clk``       sample valid, at most 3 in any 8 cycles
``period_strobe``         in   1      ``clk``       period start, one cycle
``prof_valid``            out  1      ``clk``       profile word valid
``prof_ready``            in   1      ``clk``       profile word taken
``prof_bin``              out  8      ``clk``       bin of the profile word
``prof_data``             out  48     ``clk``       ``{AI[23:0], AQ[23:0]}``
``sync_valid``            out  1      ``clk``       sync word valid, one cycle per swept period
``sync_word``             out  64     ``clk``       sync word
``ring_clk``              in   1                    register ring clock, up to 20 MHz; may stop
                                                    between commands, not during a reset
``ring_rst_n``            in   1      async         ring reset, active low
``ring_si``               in   1      ``ring_clk``  ring serial in
``ring_shift``            in   1      ``ring_clk``  shift enable
``ring_update``           in   1      ``ring_clk``  update strobe, one cycle
``ring_so``               out  1      ``ring_clk``  ring serial out
``scan_en``               in   1      ``clk``       scan shift enable, 0 in functional use
``test_mode``             in   1      static        test mode, 0 in functional use
``scan_in``               in   9                    scan chain inputs, chain 8 on ``ring_clk``
``scan_out``              out  9                    scan chain outputs, meaningful only in shift
========================  ===  =====  ============  ==========================================

Register ring
-------------

The ring is a 41-bit shift register on ``ring_clk``, daisy-chained with the
other blocks of the node chip.

Shifting. At each rising edge of ``ring_clk`` with ``ring_shift`` 1 the
register moves one place toward its most significant bit and takes
``ring_si`` into bit 0. ``ring_so`` is bit 40. A frame is shifted in most
significant bit first, and the previous content comes out on ``ring_so``
in the same 41 cycles.

Update. ``ring_update`` must be 1 for exactly one cycle, with ``ring_shift``
0, immediately after the last shift cycle of a frame. At that edge the frame
is taken as a command. At every edge with ``ring_shift`` 0, including the
update edge, the shift register loads the response. Keep ``ring_shift`` at
0 for at least four rising ``ring_clk`` edges after the update edge. The
next frame you shift then brings out the response. A frame shifted without
an update is no command. It only brings out the response.

Command frame:

======  ==========  ==================================
Bits    Field       Meaning
======  ==========  ==================================
40      write       1 write, 0 read
39..32  address     register address
31..0   data        write data (ignored for a read)
======  ==========  ==================================

Response frame:

======  ==========  ==================================================
Bits    Field       Meaning
======  ==========  ==================================================
40      done        the last taken command has been performed
39      taken       the last update's command was taken
38      refused     the last performed command was refused
37      core_reset  the core is in reset
36..32              0
31..0   data        the read data when the last performed command was a
                    read, else 0
======  ==========  ==================================================

An update is taken when no earlier command is still in flight, the core is
not in reset and ``ring_rst_n`` is high at the update edge. Otherwise it
performs no access and ``taken`` reads 0: send the frame again. Register accesses are made within the four-cycle wait, so
the next response shows ``done = 1``. A code store write during a sweep
waits for a free cycle of the code store, and a code store read waits for
the end of the sweep's row reads, up to about 8 us (7 us at 150 MHz), so
the response can show ``done = 0``. The next command is then not taken
until it is done. After a ring reset a command can wait, up to a whole
sweep, behind a code store access that the core took before the reset, so
its response can show ``done = 0`` as well.

A reset of either domain clears ``done``, ``taken``, ``refused`` and
``data``, so the response reads 0 in these until the next update is taken.

Registers
---------

Addresses are 8 bits and data 32 bits. An unused address reads 0 and ignores
writes. Fields not listed read 0.

=======  ===============  ====  =======================================================  ============
Address  Name             Type  Fields                                                   Reset
=======  ===============  ====  =======================================================  ============
0x00     ID               RO    [31:16] ``0x4853``, [15:8] major release, [7:0]          release ID
                                revision
0x01     CTRL             RW    [0] capture_enable, [1] est_enable, [3:2] code,          0
                                [4] page, [10:5] int_len (integration N - 1)
0x02     STATUS           RO/C  [0] page 0 idle, [1] page 1 idle, [2] tracking,          0x3
                                [3] lock (last sync word), [4] overrun (sticky; a
                                write with bit 4 set clears it), [12:8] misses,
                                [23:16] bin
0x03     THRESHOLD        RW    [17:0] prompt magnitude threshold                        0x00400
0x04     LOOP             RW    [3:0] kp_shift, [7:4] ki_shift, [12:8] miss_limit        0x000004FB
                                (0: misses never end tracking; 1 to 31: misses that
                                end it)
0x05     NCO_FREQ         RW    [23:0] NCO frequency shadow word                         0
0x06     DELAY            RW    [24:0] delay shadow word                                 0
0x07     KF_Q0            RW    process noise of u, 2^-30 sample^2                       0x00000400
0x08     KF_Q1            RW    process noise of rho, 2^-30 sample^2                     0x00000010
0x09     KF_R             RW    measurement noise, 2^-30 sample^2                        0x01000000
0x0A     KF_P0            RW    initial P00, 2^-30 sample^2                              0x10000000
0x0B     KF_P1            RW    initial P11, 2^-30 sample^2                              0x00010000
0x0C     UPDATE_CYCLES    RO    [15:0] last, [31:16] largest since reset                 0
0x0D     SWEEP_CYCLES     RO    [15:0] last, [31:16] largest since reset                 0
0x0E     COUNTS           RO    [7:0] short, [15:8] long, [23:16] overrun,               0
                                [31:24] swept, each modulo 256
0x0F     GEOMETRY         RO    [7:0] lag groups G, [15:8] lag parallelism P             G, P
0x10     CODE_PTR         RW    [7:0] code store address ``{page, code, index}``         0
0x11     CODE_DATA        RW    [15:0] code word at CODE_PTR; each performed access      -
                                increments CODE_PTR by 1, modulo 256
=======  ===============  ====  =======================================================  ============

=======  ========  ==========  ================================================
Release  ID        Layers      Change
=======  ========  ==========  ================================================
1.0      48530100  all         first release
1.1      48530101  all         code-change rule
1.2      48530102  all         spare cells, revision byte on tie cells
1.3      48530103  metal only  miss limit 0 holds tracking
1.4      48530104  all         clock gates for power, same function
1.5      48530105  all         release 1.4's function at 150 MHz
1.6      48530106  all         ring crossing resets and a code store read at a
                               sweep start repaired
1.7      48530107  all         a ring reset at an update edge repaired
=======  ========  ==========  ================================================

Releases 1.5 to 1.7 run the core clock at 150 MHz and have one more
register stage ahead of the lag trees, which their holding bank takes back
(*Hoist-SYNC specification*, Throughput and latency). For the same inputs
every output of release 1.5 comes in the same ``clk`` cycle and with the
same value as in release 1.4, except that ``SWEEP_CYCLES`` reads one more
and ``UPDATE_CYCLES`` one less (*Hoist-SYNC runs*, releases 1.4 and 1.5 in
lockstep). What is counted in
``ring_clk`` cycles or in nanoseconds keeps its length, so a ring access is
performed about 12% more ``clk`` cycles after its frame than at 133.3 MHz,
and the host's wait of four ``ring_clk`` cycles after an update is
unchanged.

Release 1.6 differs from release 1.5 in three places, each described in
*Hoist-SYNC specification*: a code store read waits in the cycle in which a
sweep starts (Code store), the core starts no command while a code store
access that a ring reset caught is still out, and each reset reaches the
other domain's end of the ring crossing through a synchronizer on that
domain's clock (Resets). A core reset therefore shows in the response two
to four ``ring_clk`` edges later than in release 1.5, and ``ring_clk`` must
run during a reset.

Release 1.7 differs from release 1.6 only where a ring reset meets an
update. An update at the edge that the fall of ``ring_rst_n`` meets is
taken with its whole frame or not at all, and an update after the fall is
not taken (specification, Resets). Outside resets every port of release 1.7 matches
release 1.6 in every cycle but the ID reads (*Hoist-SYNC runs*, release 1.7
repair).

The revision byte numbers every release in order, metal-only revisions
included, and from release 1.2 on it is set by tie cells that a metal-only
revision can change (specification, Identification).

Releases 1.0 to 1.2 take a miss limit of 0 as 1: the first miss ends
tracking. From release 1.3 a limit of 0 holds tracking through misses
(specification, Drift estimator).

A write to CODE_DATA at a busy page is refused: nothing is written, CODE_PTR
does not move and the response shows ``refused = 1``. Register writes take
effect in the cycle in which the core performs them. A change of CTRL.code
or CTRL.page takes effect at the next period start. The first swept period
with the new code or page is a code change (specification, Code changes): it
starts a new integration and a new acquisition search.

Where requests meet
-------------------

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
Ring write to the code store during a sweep    waits for a free code store cycle; ``done`` stays 0
                                               until it is made; refused if its page is busy
Ring read of the code store during a sweep     waits until the sweep has issued its last row read
Ring read of the code store in the cycle in    waits for the sweep; a read in the six cycles before
which a sweep starts                           delays the sweep by up to six cycles (specification,
                                               Periods)
New overrun and a write that clears            the overrun wins and the flag stays 1
``STATUS.overrun`` in one cycle
Ring write to NCO_FREQ or DELAY in the cycle   the ring's value wins; the estimator's state is kept
that the estimator loads it
Strobe before 512 samples                      the period is short and discarded (specification,
                                               Periods)
More than 512 samples before a strobe          samples after the 512th are dropped; a period that
                                               drops a sample is counted once in ``COUNTS.long``
Profile bank still read out when the next      the new integration is discarded, ``overrun`` set and
integration ends                               counted, the read-out goes on
Estimator finishing after the strobe of p+2    its words apply from the first period whose first
                                               sample comes after the load
Tracked bin at the edge of the 256 bins        a peak at bin 0 or 255 never starts tracking; a
                                               tracked bin is always within 1 to 254
Ring access while the core is in reset         not taken; ``core_reset`` = 1 in the response
``ring_rst_n`` falling at a ring update edge   in release 1.7 the command is performed whole or
                                               not at all, and no update after the fall is taken
Sample valid in the strobe's cycle             first sample of the new period
Strobe and ring write to CTRL in one cycle     the strobe latches the CTRL value from before the write
Profile read-out and a new integration         free of each other: the read-out uses the other bank
Code change in the period that would complete  the earlier periods are discarded and the changed
the integration                                period starts a new integration of N periods; nothing
                                               is read out then
Code change while the other bank is read out   the running integration is discarded without an
                                               overrun; the read-out goes on; ``STATUS.overrun`` and
                                               ``COUNTS.overrun`` keep their values
Code change while an integration of N = 1      nothing is discarded, because that integration holds
runs                                           no period; the changed period latches N anew
Code change with ``int_len`` written to 0      the periods of the running integration (latched with
while an integration of N > 1 runs             N > 1) are discarded; the changed period latches N = 1
                                               and is read out alone
One CTRL write of a new code and a new         the last old-code period takes the new N if it is the
``int_len``                                    first of its integration and its first result comes
                                               after the write (specification, Profile accumulator)
Code change while the estimator tracks         the changed period is searched as in acquisition:
                                               ``lock`` 0, ``misses`` 0, ``bin`` = peak, ``track`` 1
                                               only if tracking starts; no word loads
Page-only change                               a code change
Change and back within one integration         two code changes: each discards the periods before
                                               it, so the integration read out holds one code only
Change and back between two strobes            no code change: no period latched the other code
Short period with another code between two     no code change: short periods are never compared
swept periods of one code
First swept period after a core reset          not a code change
CTRL write in the strobe's cycle that changes  the strobe latches the old value; the new one applies
code or page                                   from the next strobe, whose period is compared
Ring write of ``LOOP.miss_limit`` in the       the decision takes the old limit; a write made in a
cycle in which the estimator decides a miss    cycle before that one applies to it, and a write in
                                               it or later applies from the next period's decision
=============================================  ======================================================

Resets
------

==============  ==============  =========================================================
Reset           Minimum length  Effect
==============  ==============  =========================================================
``rst_n``       200 ns          the ``clk`` domain and both ends of the ring crossing; the
                                block acts on its inputs from the third rising ``clk``
                                edge after release, or the fourth when the release falls
                                within the setup time of the first
``ring_rst_n``  200 ns          the ring shift register and both ends of the ring
                                crossing; the core's registers keep their values; the
                                ring acts on its inputs from the third rising
                                ``ring_clk`` edge after release, or the fourth when the
                                release falls within the setup time of the first
==============  ==============  =========================================================

Each reset must also span four rising edges of ``ring_clk``, with both
clocks running, because it reaches the other domain's end of the ring
crossing through a synchronizer on that domain's clock. The response shows
``core_reset = 1`` from the third rising ``ring_clk`` edge after ``rst_n``
falls and cleared flags from the fifth (*Hoist-SYNC specification*,
Resets).

While ``rst_n`` is low and until its release acts, samples, strobes,
``prof_ready`` and ring updates are ignored, and ``prof_valid`` and
``sync_valid`` are 0. While ``ring_rst_n`` is low ``ring_so`` is 0.
