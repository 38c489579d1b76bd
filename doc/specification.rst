Hoist-SYNC specification
========================

Hoist-SYNC is the synchronization correlator of the node chip. It tracks
one foreign PMCW transmitter: it correlates the received samples of each
512-sample period against a 512-chip binary code, integrates a coherent
range profile of 256 bins, and closes a loop that steers the node's NCO and
fractional delay once per period. The block is one flat level,
``hoist_sync``, in IHP SG13G2. It runs on the core clock ``clk`` at
133.3 MHz (7.5 ns), or 150 MHz (6.667 ns) in releases 1.5 to 1.7, and on
the register-ring clock ``ring_clk`` at up to 20 MHz, asynchronous to
``clk``.

This document fixes every format and rounding rule. The reference model
(``model/hoist_model.py``) implements it bit for bit, and the testbench
compares every profile word and sync word against it. Ports, registers and
the ring frame are tabled in the interface document (*Hoist-SYNC interface*).
The floorplan and clocking are in *Hoist-SYNC physical plan*.

Number formats
--------------

All arithmetic is two's complement. ``floor`` is rounding toward minus
infinity, which is what an arithmetic right shift does. ``satN(v)`` clamps
``v`` to the signed range ``[-2^(N-1), 2^(N-1)-1]``, ``usatN(v)`` clamps to
``[0, 2^N-1]``. ``wrapN(v)`` is ``v mod 2^N`` read as an unsigned number,
and ``swrapN(v)`` is the same bits read as a signed number.

Data flow
---------

Samples enter at 50 MS/s, at most three valid samples in any eight ``clk``
cycles at either clock rate. The front end rotates each sample by the NCO phase, delays it by
the fraction of the delay word with a linear interpolator, and rounds and
saturates it to 8-bit I and Q. Sixteen consecutive samples form a row of
256 bits, written across the four sample banks in one cycle. A period is
512 samples. While period p+1 is written into one half of the buffer, the
sweep correlates period p from the other half. The sweep is
G = ceil(256/P) lag groups of 32 row reads, where P is the lag parallelism
(top parameter ``LAGS``, 8 to 12). Each lag sum goes to the profile
accumulator and to the drift estimator, which computes new NCO and delay
words and the sync word after the sweep.

Periods
-------

A period starts at a period strobe (``period_strobe`` high for one cycle)
while ``CTRL.capture_enable`` is 1. A sample that is valid in the same cycle
as the strobe is the first sample of the new period. Otherwise the first
valid sample after the strobe is. A sample in the cycle of a strobe never
belongs to the period that the strobe ends. With capture disabled it is
dropped. Before the first such strobe after reset, samples are discarded.

Each period is captured into one half of the sample buffer, starting with
half 0 after reset. A new period takes the half that no complete period
still holds for its sweep, and otherwise the half that the previous period
did not take. A discarded period's half is free again at once. At the
strobe that starts a period, the period latches:

- its half,
- the code number ``CTRL.code`` and page ``CTRL.page`` of its code,

and at its first sample it latches the delay word that the front end applies
to it (``tau_p``, below). These stay with the period until its sweep ends.

The capture of a period ends in one of three ways.

==============================  ==============================================
Event                           Outcome
==============================  ==============================================
512 samples captured            The period is complete. Further samples until
                                the next strobe are dropped. A period that
                                drops a sample is counted once in
                                ``COUNTS.long``. A missing strobe behaves the
                                same way.
strobe before sample 512        The period is short. It is discarded: it is
                                not swept, adds nothing to the profile,
                                updates nothing in the estimator and gives no
                                sync word. It is counted in ``COUNTS.short``.
strobe with capture disabled    The running period ends as above, and no new
                                period starts.
==============================  ==============================================

The sweep of a complete period starts when its last row has been written to
the buffer. A code store read that the core performs in the six cycles
before that start delays it by up to six cycles, because the read replaces
the prefetched code window (Code store). A complete period is counted in
``COUNTS.swept`` when its sweep starts.

Code changes
------------

Software selects the tracked transmitter with ``CTRL.code`` and
``CTRL.page``. A swept period whose code number and page differ from those
of the previous swept period is a code change. The comparison is made when
the period's sweep starts, on the code number and page that the period
latched at its strobe.

- Only swept periods count. A short period is never the previous swept
  period, and a code that only short periods used makes no code change.
- The first swept period after a core reset is not a code change.
- A page-only change is a code change like any other.
- A write of ``CTRL.code`` or ``CTRL.page`` and a write back before the next
  strobe make no code change, because no period latched the other value.

A code change restarts the integration in the profile accumulator and
restarts the search in the drift estimator, both described below, so that
no profile and no estimate mixes periods of two code numbers or pages. New
words written into the code store under the same number and page make no
code change: the next profile integrates periods of the old and the new
words, and tracking goes on. Write new words into the page that
``CTRL.page`` does not select, then switch the page. Release 1.0 of the
block has no code changes: it integrated and tracked across them.

Front end
---------

Inputs are ``smp_i`` and ``smp_q``, 10-bit signed, with ``smp_valid``. The
front end holds two words, each with a shadow register written by the ring
or the estimator and an active register that the front end uses.

==================  ======  =================================================
Word                Bits    Meaning
==================  ======  =================================================
NCO frequency       24      signed, turns per sample times 2^24
delay               25      unsigned, samples times 2^16: bits 24..16 are
                            the integer part k (0 to 511), bits 15..0 the
                            fraction
==================  ======  =================================================

At the first sample of each period both active registers load from their
shadows. The first sample already uses the loaded words: its mu, and the
frequency that theta adds after it. ``tau_p`` is the active delay word of
period p. Every valid sample passes the front end, inside a period or not:
theta steps and the sample becomes the interpolator's previous sample.

For each valid sample, in order, with x = (xi, xq) the input:

1. Phase. ``theta`` is the NCO phase accumulator (24 bits, reset to 0). The
   sample uses the accumulator as it stands, then the accumulator becomes
   ``wrap24(theta + freq)``.
2. Rotation. With ``m = theta[23:16]``, ``C = COS[m]`` and ``S = SIN[m]``::

       COS[m] = floor(511 * cos(2*pi*m/256) + 0.5)
       SIN[m] = floor(511 * sin(2*pi*m/256) + 0.5)
       ri = xi*C + xq*S
       rq = xq*C - xi*S

   This rotates the sample by -theta. ``ri`` and ``rq`` fit 21 bits.
3. Interpolation. ``mu = delay[15:8]`` of the active delay word, and
   ``(pi, pq)`` is the rotated value of the previous valid sample (0 after
   reset; the chain runs across periods)::

       vi = 256*ri + mu*(pi - ri)
       vq = 256*rq + mu*(pq - rq)

   This delays the signal by mu/256 of a sample.
4. Rounding. ``yi = sat8(floor((vi + 2^18) / 2^19))``, and ``yq`` alike.
   This is rounding half up of v/2^19.

The integer part k of ``tau_p`` is not applied to the samples. It is applied
to the code in the sweep, below, so that a delay that passes a whole sample
moves neither the peak nor the profile bins.

Sample buffer
-------------

The buffer is four banks of 64 words of 64 bits. Sample s (0 to 511) of a
period in half h lies in row ``32*h + s/16``, bank ``(s mod 16)/4``, lane
``s mod 4`` of the word, in bits ``16*lane+15 .. 16*lane``, as
``{yi[7:0], yq[7:0]}``. A row is written to all four banks in one cycle once
its 16 samples are complete.

Code store
----------

One bank of 256 words of 16 bits. The word at address ``{page, code, index}``
(1, 2 and 5 bits) holds chips ``16*index`` to ``16*index+15`` of code
``code`` on page ``page``, chip ``16*index + j`` in bit j. A chip bit of 0
means +1 and a chip bit of 1 means -1. ``c[n]`` below is the chip of the
period's code and page.

A page is idle when neither the period being captured nor a period waiting
for or in its sweep has latched it. ``STATUS.page_idle`` shows both pages. A
page turns busy, for the refusal and in ``STATUS.page_idle``, within 8
cycles of the strobe that latches it. A code store write made before then
reaches the period's code before the period reads it. A ring write to the
code store at a busy page is refused and reported in the ring response. A
ring write to the code store waits for a cycle in which the sweep does not
read it. A ring read replaces the prefetched code word, so it waits until
the running sweep has issued its last row read, up to a whole sweep (about
8 us, 7 us at 150 MHz), and does not run in the cycle in which a sweep
starts. A read in the six cycles before a sweep starts fetches the code
window again, which delays the sweep by up to six cycles (Periods).

Correlation
-----------

For a swept period with samples y[n] (n = 0 to 511) and delay integer part
k, the lag sum of bin l (0 to 255) is, for I and Q separately::

    R[l] = sum over n of y[n] * c[(n - l + k) mod 512]

Each lag sum lies within +-65,536 and is carried as 18-bit signed. The
sweep computes lags in groups of P: group g computes lags ``g*P`` to
``g*P + P - 1``. Lags above 255, which the last group computes when P does
not divide 256, are dropped before the profile and the estimator. Results
reach the profile accumulator and the estimator in increasing bin order.

Profile accumulator
-------------------

Two banks of 256 words of 48 bits. Word l holds bin l as
``{AI[23:0], AQ[23:0]}``. One bank integrates, the other is read out.

An integration takes N swept periods, where N = ``CTRL.int_len + 1`` (1 to
64) is latched when the first lag result of the integration's first period
reaches the profile accumulator. At every P from 8 to 12 that is the 47th
rising edge of ``clk`` after the edge that takes the period's 512th sample,
or the 48th when a row of the next period is written during the sweep's
first 32 row reads. A code store read can delay the sweep, and the latch with it, by up
to six more cycles (Periods). The latch takes ``CTRL.int_len`` as it stands
before that edge, so a write performed in the cycle that ends at it applies
only to later integrations. For the first period
of an integration ``A[l] = R[l]`` (sign-extended). For each later period
``A[l] = sat24(A[l] + R[l])``. With 8-bit samples
``|R[l]| <= 512*128 = 2^16`` and ``N*2^16 <= 2^22``, so in-range data never
reaches the 24-bit clamp. The clamp is kept because it is required.

When the last period of an integration has been added, the bank is
complete.

- If the other bank is not being read out, the banks swap: the complete bank
  is read out and the next integration starts in the other bank.
- If the other bank is still being read out, the complete integration is
  discarded: the read-out continues, the integration restarts in the same
  bank with its next period, ``STATUS.overrun`` is set and ``COUNTS.overrun``
  counts it.

At a code change the running integration is discarded if it holds any
period. It is not read out, ``STATUS.overrun`` is not set and
``COUNTS.overrun`` does not count it. The changed period is the first period
of a new integration in the same bank: it writes ``A[l] = R[l]`` and latches
N from ``CTRL.int_len`` at its first lag result, as any first period does. A
read-out of the other bank goes on. An integration that latched N = 1 never
holds a period at a code change, so nothing is discarded then, whatever
``CTRL.int_len`` reads at the change.

Because N is latched at the first lag result and the code at the strobe, a
single CTRL write of a new code and a new ``int_len`` can give the new N to
the last period of the old code, when that period is the first of its
integration and its first result comes after the write. That period is then
read out as an integration of the new length. To avoid this, write the new
code first and the new ``int_len`` after the first lag result of the first
period of the new code.

The read-out sends bins 0 to 255 in order on the profile port
(``prof_bin``, ``prof_data``), one word per transfer, with ``prof_valid`` and
``prof_ready`` as a valid/ready handshake: a word is transferred at a rising
edge of ``clk`` where both are 1. While ``prof_valid`` is 1 and ``prof_ready``
is 0, ``prof_bin`` and ``prof_data`` hold. ``prof_valid`` never falls before
its word is taken. The read-out ends with the transfer of bin 255.

Drift estimator
---------------

The estimator sees the lag sums of each swept period in bin order. It has
two states, acquisition and tracking, and its state after reset is
acquisition. For a period that is a code change, the estimator takes its
state as acquisition with ``misses = 0`` when it decides on that period,
whatever the previous period's update left.

Magnitude::

    mag(I, Q) = max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)

Peak. ``kpk`` is the smallest bin with the largest magnitude over bins 0 to
255.

**Acquisition.** If ``CTRL.est_enable`` is 1, ``mag[kpk] > THRESHOLD`` and
``1 <= kpk <= 254``, the estimator enters tracking at bin ``b = kpk`` and
sets ``u = tau_p``, ``rho = 0``, ``P00 = KF_P0``, ``P01 = 0``,
``P11 = KF_P1``, ``misses = 0`` and ``fint`` to the NCO shadow word. It
loads no word in that period. A peak at bin 0 or 255 never starts tracking.
In acquisition ``misses`` keeps its count until tracking starts or the code
changes.

**Tracking.** With ``E = mag[b-1]``, ``M = mag[b]``, ``L = mag[b+1]`` and the
prompt ``(I, Q) = R[b]``, the update runs when ``M > THRESHOLD`` and
``E + M + L != 0`` (the guard). Otherwise ``misses`` counts up (saturating at
31), the words hold, and when ``LOOP.miss_limit`` is 1 to 31 and
``misses >= LOOP.miss_limit`` the estimator returns to acquisition. When the
guard holds, ``misses`` returns to 0 and the update below runs. With
``CTRL.est_enable = 0`` the estimator returns to acquisition at the end of
the period. The miss limit is read in the cycle in which the estimator
commits the period, the cycle before its sync word is valid, so a write
performed before that cycle applies to the period's decision and a later
one to the next period's.

``THRESHOLD``, ``LOOP.kp_shift``, ``LOOP.ki_shift``, the five ``KF``
registers and ``CTRL.est_enable`` are read in the steps that use them,
between the period's 512th sample and its sync word. A write in that time
applies to that period or to the next, field by field. Because the update
reads ``kp_shift`` and ``ki_shift`` in different steps, a LOOP write during
it can give one period an old and a new gain. Write these registers between
a sync word and the next period's 512th sample.

A miss limit of 0 holds tracking through any number of misses (release 1.3
and later; in releases 1.0 to 1.2 it acts as 1). Firmware uses it to ride
through a known blockage. ``misses`` still counts and stays at 31 once it
gets there, and the sync word shows the count. Tracking then ends only when
``CTRL.est_enable`` is cleared or the code changes. The filter predicts
nothing while the periods miss, so the first hit after a long blockage
updates from the state of the last hit. A limit written back to 1 to 31
while ``misses`` already reaches it ends tracking at the next miss, and a
hit first clears the count, so restore the limit after a hit.

Update, in this order:

1. CORDIC phase of the prompt, 16-bit, in turns times 2^16::

       x, y, z = I, Q, 0
       if x < 0: x, y, z = -x, -y, 32768
       for i in 0..14:
           if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
           else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
       phi = wrap16(z)

   with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
   1, 1`` (``floor(atan(2^-i)/(2*pi)*65536 + 0.5)``) and ``>>`` arithmetic.

2. Phase loop. ``ephi = swrap16(phi)``, ``kp = LOOP.kp_shift``,
   ``ki = LOOP.ki_shift``::

       fint = sat24(fint + floor(ephi * 256 / 2^ki))
       freq_new = sat24(fint + floor(ephi * 256 / 2^kp))

3. Timing discriminator, in samples times 2^16::

       num = L - E
       den = E + M + L
       et = sign(num) * DIV(|num| * 2^16, den)

   For a triangular peak that lies d samples after bin b, with d below 1 in
   magnitude, ``et`` is d times 2^16. The measurement stays proportional to
   the offset across the whole chip, and because the divisor contains M the
   update keeps running at perfect alignment, where E and L are both near 0.

4. Kalman prediction over one period. Covariances are unsigned 32-bit in
   units of 2^-30 sample^2 (P01 signed); ``u`` is a 25-bit delay word;
   ``rho`` is signed 25-bit in samples per period times 2^16::

       u   = wrap25(u + rho)
       P00 = usat32(P00 + 2*P01 + P11 + KF_Q0)
       P01 = sat32(P01 + P11)
       P11 = usat32(P11 + KF_Q1)

5. Kalman update with the measurement ``z = wrap25(tau_p - et)``::

       y   = swrap25(z - u)
       S   = usat32(P00 + KF_R)
       K0  = DIV(P00 * 2^16, S)
       K1  = sign(P01) * DIV(|P01| * 2^16, S)
       u   = wrap25(u + floor(K0 * y / 2^16))
       rho = sat25(rho + floor(K1 * y / 2^16))
       P11 = usat32(P11 - floor(K1 * P01 / 2^16))
       P00 = usat32(P00 - floor(K0 * P00 / 2^16))
       P01 = sat32(P01 - floor(K0 * P01 / 2^16))

   The three covariance lines use the predicted P00 and P01 of step 4, not
   each other's results.

6. New words. ``delay_new = wrap25(u + 2*rho)``, the predicted delay for
   period p+2. The NCO shadow word loads ``freq_new`` and the delay shadow
   word loads ``delay_new`` in the same cycle.

**Code change.** The changed period is searched over all 256 bins as in
acquisition, and the tracked bin and the miss count of the old code are not
used. If the acquisition conditions hold, tracking starts at ``b = kpk``
with the initial state above and no word loads. Otherwise the estimator
stays in acquisition with ``misses = 0``. The period's sync word shows
``lock`` 0, ``track`` 1 only if tracking started, ``bin`` = ``kpk``,
``phase`` 0, ``misses`` 0 and the delay shadow word as it stands. The NCO
and delay shadow words keep the values that the old code's last update gave
them until the new code's first update.

``DIV(n, d)`` is the shared divider: ``2^18 - 1`` when ``d = 0``, otherwise
``min(floor(n/d), 2^18 - 1)``, for unsigned n below 2^50 and d below 2^32.
It serves steps 3 and 5 in turn.

Sync word
---------

One sync word is sent for each swept period, after its estimator work,
with ``sync_valid`` high for exactly one cycle. ``sync_word`` holds its value
until the next one.

=========  ======  ==========================================================
Bits       Name    Meaning
=========  ======  ==========================================================
63         lock    1 when this period's update ran
62         track   1 when the estimator is in tracking after this period
61..54     bin     b when track is 1, else kpk
53..38     phase   phi when lock is 1, else 0
37..30     seq     count of sync words sent since reset, modulo 256, this
                   one included minus one (the first word has seq 0)
29..25     misses  the miss count after this period
24..0      delay   the delay shadow word after this period
=========  ======  ==========================================================

In a period where the update runs, the shadow words and the sync word load
at the same clock edge, and ``sync_valid`` is high in the cycle after that
edge. ``UPDATE_CYCLES`` counts the cycles from the last lag accumulator
update of the sweep to that edge, for every period whether or not words
load. The target is at most 250 cycles. The update has a fixed schedule,
independent of the data, which depends on P. Releases 1.0 to 1.4 take 95 cycles at P = 8.
Releases 1.5 to 1.7 take one cycle fewer at P = 8 (Throughput and latency),
and the workload run of release 1.6 gives:

=====  ==========  =================
P      G           ``UPDATE_CYCLES``
=====  ==========  =================
8      32          94
9      29          86
10     26          90
11     24          84
12     22          86
=====  ==========  =================

If the estimator finishes after the strobe of period p+2, its words take
effect at the first period whose first sample comes after the load, and that
period's ``tau_p`` records what was applied.

Ring accesses to the words
--------------------------

A ring write to the NCO or delay shadow word in the same cycle in which the
estimator loads it wins: the shadow word takes the ring's value, and the
estimator's state is not changed. The sync word of that period reports the
estimator's delay word.

Identification
--------------

The ID register (*Hoist-SYNC interface*, Registers) tells software which
block and release it talks to. Bits 31:16 read ``0x4853`` and bits 15:8 the
major release (``0x01``). Bits 7:0 are the revision byte, which numbers
every release of the block in order, whether it changes all layers or only
the metal layers, so no two releases share a value. Releases 1.0 to 1.7
read ``0x48530100`` to ``0x48530107`` in order. In release 1.2 and later the revision byte comes from tie
cells, one pair per bit, so a metal-only revision can set its own value
without a change to the base layers. Release 1.3 is such a revision. The
release notes list every value and what it changes.

Throughput and latency
----------------------

A row write steals one read cycle from the sweep. The stolen cycle carries a
row-valid bit of 0 down the read pipeline, so no lag accumulates and the code
window does not advance. The sweep lasts ``32*G + W + 4`` cycles, counted
from the edge that loads its first read address to the edge of its last
accumulator update, where W is the number of rows written meanwhile
(``SWEEP_CYCLES``). At three samples in eight cycles W is at most 25, so at
P = 8 the sweep takes at most 1053 cycles against the target of
``32*G + 32 = 1056``. At 50 MS/s on a 150 MHz clock W is at most 22 and the
sweep at most 1050 cycles.

From the edge that loads a buffer read address to the lag accumulator update
that uses its data is 5 edges:

====  =========================================================
Edge  Stage
====  =========================================================
0     read address register loads
1     the SRAM latches the address
2     read registers capture the bank output
3     broadcast, conditional negation, first compression, tree
      stage register
4     remaining compression and carry-propagate add, tree sum
      register
5     lag accumulator update
====  =========================================================

The target is at most 6. A formal property of the buffer, sweep and
correlator units proves it (``make prove``).

Releases 1.5 to 1.7 add the one spare edge: after edge 2 a repeater register
placed by the lag trees takes the row and the code window, so the
broadcast, negation and first compression follow at edge 4, the tree sum at
edge 5 and the accumulator update at edge 6. The holding bank then loads at
the edge of a group's last accumulator update, from the sum that the
accumulators take at that edge, so every lag result leaves the correlator
in the same cycle as in release 1.4. The sweep lasts ``32*G + W + 5``
cycles, at most 1054 at three samples in eight cycles and 1051 at 50 MS/s
on a 150 MHz clock, and ``UPDATE_CYCLES`` counts one cycle fewer than in
release 1.4, because both count to or from the last accumulator update.

Each group's P lag sums move to a holding bank and drain one every two
cycles, because each needs a read and a write of the single-port profile
bank. The drain of a group takes 2P cycles, at most 24 of the next group's
32.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer on its own clock. Both have a
minimum length of 200 ns and four rising ``ring_clk`` edges, with both
clocks running, which covers the synchronizers of both domains. ``ring_clk``
may stop between commands but not during a reset. A core reset that
``ring_clk`` does not see leaves the two ends of the ring crossing out of
step, which stalls the ring or performs a command again until the next ring
reset.

``rst_n`` resets every register of the ``clk`` domain except the held ring
frame and held read data, sets every register of the interface document to
its reset value, returns the estimator to acquisition and both profile banks
to idle (the next integration starts with a write of its first period). SRAM
contents are not cleared. While it is asserted and until its synchronized
release, samples, strobes and ``prof_ready`` are ignored, ``prof_valid`` and
``sync_valid`` are 0, and a ring update performs no access. The first
rising edge of ``clk`` at which the block acts on its inputs is the third
after ``rst_n`` rises.

``ring_rst_n`` resets the ring shift register and its flags. Nothing in the
``clk`` domain but the core end of the ring crossing is affected.
``ring_so`` reads 0 from the fall of ``ring_rst_n``. In release 1.7 an
update at any rising ``ring_clk`` edge after the fall is not taken, and an
update at the edge that the fall meets within its setup time is taken with
its whole frame or not at all. The held frame loads from the shift
register, which no reset clears between edges, and only the request and its
flags see ``ring_rst_n`` at that edge. Release 1.6 can take an update in
the first two edges of a ring reset, and a part of a frame at the edge that
the fall meets (*Hoist-SYNC release notes*, Release 1.7). The ring acts on
its inputs from the third rising ``ring_clk`` edge after ``ring_rst_n``
rises, or the fourth when ``ring_rst_n`` rises within the setup time of the
first. In the same way the core acts from the fourth
rising ``clk`` edge when ``rst_n`` rises within the setup time of the
first.

Either reset clears both ends of the ring crossing. It reaches the ring
end through a two-flop synchronizer on ``ring_clk``, and the ring end's
clear reaches the core end through one on ``clk``, so each end is cleared
at an edge of its own clock and no register of the domain that keeps
running sees a signal change between its clock edges. A core reset clears
the core end's command at once, and its acknowledge with the ring end's
clear. ``core_reset`` reads 1 in responses loaded from the third rising
``ring_clk`` edge after ``rst_n`` falls, and ``done``, ``taken``,
``refused`` and ``data`` read 0 from the fifth, each one edge later when
``rst_n`` falls close to a ``ring_clk`` edge. Both orders are fixed by the
design: the core end is cleared a ``ring_clk`` cycle before the cleared
request can reach it, and the acknowledge changes only after the ring end
has cleared its flags, so no reset reads as a new command or as the end of
one. A reset of one
domain alone can neither replay nor invent an access. An access that the
reset catches before the core has taken it is lost. One that the core has
taken is completed, even when a ring reset arrives while it waits for the
code store, and its response is lost with the ring's state. The core starts
no new command until that access is completed, so its result never reaches
a later command.

In ``test_mode`` the reset synchronizers are bypassed by the reset ports.
