Code change testbench runs
==========================

In release 1.1 a swept period whose code number and page differ from those
of the previous swept period is a code change. It restarts the integration
in the profile accumulator and the search in the drift estimator
(*Hoist-SYNC specification*, Code changes). ``eco/patches/model.patch``
gives the reference model this rule and the ID 0x48530101, and adds six
directed runs to the case generator. ``eco/patches/tb.patch`` gives the
testbench their names and the new ID. Each new run fails on the release 1.0
RTL and passes on the RTL of ``eco/patches/rtl.patch``, and every other run
passes on the 1.1 RTL.

What was run
------------

The patched copy was made as the ``eco-src`` target makes it. ``rtl/``,
``tb/``, ``model/`` and ``tests/`` of commit cb605bb were copied, the three
patches were applied in name order with ``patch -p1 --fuzz=0``, and
``python3 model/gen_cases.py`` was run in the copy with no arguments. It
writes all fifteen case folders into the copy's ``tests/cases``. The model
self-checks passed in the copy (24 of 24), and ``gen_cases.py --check``
found the cases up to date.

The copy's testbench was then built and run by its own ``tb/run.sh``, once
with the copy's RTL and once with the unpatched ``rtl/``. ``COPY`` is the
patched copy, ``REPO`` the repository and ``WORK`` a scratch folder::

    cd $COPY
    export PDK_ROOT=/opt/pdk
    TB_BUILD=$WORK/tb11 TB_DESIGN="$(ls $COPY/rtl/*.sv | tr '\n' ' ')" tb/run.sh $RUNS
    TB_BUILD=$WORK/tb10 TB_DESIGN="$(ls $REPO/rtl/*.sv | tr '\n' ' ')" tb/run.sh $RUNS

``RUNS`` lists the eighteen runs one by one. On the 1.1 RTL the twelve
slots of the 1.1 configuration were run as well, with ``tb/run.sh`` and no
arguments, and with ``signoff run --only design,bench`` on a configuration
whose bench lists the same slots with
``+cases=build/eco/src/tests/cases``. Both passed 12 of 12, and the
sign-off gave ``rtl_simulation_s=4.117``.

=============================================  ==================================
Slot                                           Runs
=============================================  ==================================
``+test=workload``                             workload
``+test=integrate64``                          integrate64
``+test=track,change_mid``                     track, change_mid
``+test=zero,int_len_latch``                   zero, int_len_latch (change_strobe added
                                               later, see Timed run change_strobe)
``+test=edge,change_last,change_back``         edge, change_last, change_back
``+test=periods,change_overrun``               periods, change_overrun
``+test=overrun,change_single``                overrun, change_single
``+test=ring,change_page``                     ring, change_page
``+test=reset_core``                           reset_core
``+test=reset_ring``                           reset_ring
``+test=reset_start``                          reset_start
``+test=reset_loop``                           reset_loop
=============================================  ==================================

Results
-------

The mismatch counts on the 1.0 RTL are from a second run of the new runs
with the error limit lifted (``+max_errors=100000
+verilator+error+limit+100000``).

======================  =======  =======  ==============================================
Run                     1.0 RTL  1.1 RTL  Mismatches on 1.0 (profile, sync, ring)
======================  =======  =======  ==============================================
workload                pass     pass
integrate64             pass     pass
track                   pass     pass
zero,int_len_latch      pass     pass
edge                    pass     pass
periods                 pass     pass
overrun                 pass     pass
ring                    FAIL     pass     ID, and the words after its page switch
reset_core              pass     pass
reset_ring              FAIL     pass     ID only
reset_start             FAIL     pass     ID only
reset_loop              pass     pass
change_mid              FAIL     pass     512, 4, 1
change_last             FAIL     pass     512, 8, 0
change_overrun          FAIL     pass     257, 4, 4
change_single           FAIL     pass     512, 6, 0
change_page             FAIL     pass     512, 6, 1 (one of them the ID)
change_back             FAIL     pass     512, 9, 0
======================  =======  =======  ==============================================

The first mismatch of each new run on the 1.0 RTL, followed by the first
sync word mismatch where a profile word came first::

    change_mid:     sync word 6 at drive cycle 32873: got 4f00000185ffcae8, expected 6a80000181ffcae8
    change_last:    profile word 256 at drive cycle 34487: got bin 0 data fffb8cfffe1e, expected bin 0 data fff786000661
                    sync word 7 at drive cycle 34558: got 56800001c3ffdf96, expected 14c00001c1ffdf96
    change_overrun: sync word 5 at drive cycle 31827: got 5e00000143ffcccd, expected 7200000141ffcccd
    change_single:  sync word 5 at drive cycle 31187: got 4c80000145ffe469, expected 7480000141ffe469
    change_page:    profile word 256 at drive cycle 31756: got bin 0 data 0002cbfffc97, expected bin 0 data 000413ffff2b
                    sync word 5 at drive cycle 31827: got 6300000143ffc9d0, expected 0bc0000141ffc9d0
    change_back:    sync word 2 at drive cycle 27411: got 5400000083ffcf2c, expected 1d40000081ffcf2c

Every first sync word mismatch is the sync word of the changed period. The
1.0 RTL keeps tracking at the old code's bin and counts a miss there (in
change_mid bin 60 with 2 misses), where the 1.1 RTL searches afresh and
shows the new peak with no misses (bin 170, tracking). In change_last and
change_page the first profile mismatch is the read-out that 1.0 completes
with periods of both codes, which comes before that sync word. In
change_overrun the 1.0 RTL also counts the discarded period as a second
overrun, and ``COUNTS`` reads 0x09020000 where 0x09010000 is expected.

Changes to the existing runs
----------------------------

The page switch of the ring run is a code change in 1.1, so its expected
profile and sync words change, and its ID read expects 0x48530101. Its
``STATUS`` read after the switch was moved 500 cycles later, after the sync
word of the second period on page 1. That period is now the first to lock,
and its sync word fell inside the window of the old read, where the
generator's timing corners disagreed. The ring drive is unchanged. The other
eight case folders come out of the patched model with the same hex files as
in release 1.0.

The generator's guard on ``CTRL.int_len`` now applies to the first period
of an integration alone, from its strobe to its use, because only a first
period latches N. change_mid needs this, since it writes a new
``int_len`` with the new code in the middle of an integration.

Timed run change_strobe
-----------------------

Added after the runs above. ``change_strobe`` is a testbench scenario in the
manner of ``int_len_latch``, not a model case: it times ring writes to one
exact ``clk`` edge, which the cases cannot do. Codes 0 and 1 of page 0 hold
every chip +1 and each period gives yi = 1, so each bin of a period sums 512
whatever the code, and only the grouping of periods into read-outs shows
which periods were code changes. ``CTRL.int_len`` is 1 (N = 2) and
``CTRL.est_enable`` is 0 throughout. Seven periods are driven:

- code 1 is written in the cycle of the strobe of period 3, so period 3
  still sweeps code 0, and period 4 is the code change that discards
  period 3;
- code 0 is written one cycle before the strobe of period 5, so period 5 is
  a code change that discards period 4;
- the read-outs expected are periods 1+2 and 5+6, each bin 1,024, with seven
  sync words in acquisition; period 7 leaves an integration open. The bench
  checks the words in order, not their cycle, so a wrong grouping shows as
  a third read-out.

It sits in the slot ``+test=zero,int_len_latch,change_strobe`` of the 1.1
configuration and in ``tb/run.sh`` of the patched copy. It was run with
``tb/run.sh change_strobe`` in the patched copy, on the 1.1 RTL and on the
1.0 RTL, and in two copies of the bench with one write moved by one cycle:

==========================================  ======  ===========================================
Bench and RTL                               Result  First mismatch
==========================================  ======  ===========================================
1.1 RTL                                     pass    (512 profile words, 7 sync words)
1.0 RTL                                     FAIL    extra profile word, bin 0 data 000400000000
                                                    at drive cycle 11137: a third read-out
                                                    (periods 5+6, after 1+2 and 3+4)
1.1 RTL, code 1 written one cycle earlier   FAIL    the same word at drive cycle 11137
                                                    (read-outs 1+2, 3+4, 5+6)
1.1 RTL, code 0 written one cycle later     FAIL    extra profile word at drive cycle 12818
                                                    (read-outs 1+2, 4+5, 6+7)
==========================================  ======  ===========================================

So the run tells the strobe's own cycle from the cycle before it on both
sides of the rule: the strobe latches CTRL from before a write in its cycle,
and a write one cycle earlier reaches it. It also covers a code change with
``CTRL.est_enable`` at 0, for the profile accumulator; the sync words there
carry only their sequence numbers, so it shows nothing of the estimator.

Not checked
-----------

- That the first swept period after a core reset is not a code change. No
  run can observe it, because a reset leaves the estimator in acquisition
  with no misses and starts a new integration, as a code change does.
- The estimator at a code change with ``CTRL.est_enable`` at 0: with the
  estimator off, no sync word shows its state. ``change_strobe`` covers the
  profile accumulator there.
- Gate-level runs, coverage and mutants. The six runs add 245,278 cycles to
  the 352,287 of release 1.0, which lengthens the gate-level and mutant
  checks accordingly.
