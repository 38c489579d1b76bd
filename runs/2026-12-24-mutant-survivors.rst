Mutant survivors: tests and proofs
==================================

The mutant check of the sign-off left six survivors, listed in the mutants
run record as unobservable by reasoning. Each has now been killed by a test
that checks the specification, proved equal to the original RTL by an
unbounded proof, or kept with the reason why neither is possible. The RTL
was not changed. The mutated copies are made by a script in
``build/mutants/copies``, one copy of ``rtl/`` per mutant.

``formal/mutants/run.sh`` builds the copies, runs every proof, every
rejection of a visible mutation and the two testbench runs, and ends with
``13 passed, 0 failed``. It takes about 75 s with four jobs once the
testbench is built, and about 140 s from an empty ``build/mutants``. The run
times below are those of the last run.

======  ===============================================  ==============================  ===========
Mutant  What was done                                    Outcome                         Run time
======  ===============================================  ==============================  ===========
6       miter of the sweep control, k-induction (z3)     proved equal                    1 s
10      miter of the ring crossing with its reset        proved equal                    8 s
        synchronizers, both clocks, PDR
14      same miter, PDR                                  proved equal                    9 s
94      miter of sweep control, correlator and           proved equal                    1 s, 24 s
        estimator: read guard by k-induction (z3),                                       and 17 s
        outputs by signal correspondence and PDR,
        first three steps by BMC
103     testbench run ``int_len_latch``                  killed                          0.1 s
105     compared on the testbench                        remains                         none
======  ===============================================  ==============================  ===========

Proofs
------

Each miter holds the original unit and the mutated copy, with every module
name of the copy suffixed, so that both read into one proof. The two share
every input, and one assertion compares every output of the unit in every
step. Both start in reset. A register without reset starts from the same
unknown value in both copies, except the mutated register, which keeps a
start of its own. For mutants 6, 10 and 14 this is an assumption on the
first step. For mutant 94 every register of the copy reads the original's
register in the first step instead, so the start is shared without a
constraint. The equality of the other register pairs is asserted as well
and proved with the outputs.

The assumptions on the inputs are these, each stated as a rule in the
documents.

=============  ============================================  ========================================
Proof          Assumption                                    Reason
=============  ============================================  ========================================
all            the resets are asserted in the first step     power-up, *Hoist-SYNC specification*,
                                                             Resets
10, 14         ``test_mode`` is 0                            *Hoist-SYNC interface*, Ports: 0 in
                                                             functional use
10             ``clk`` rises at least twice in every         133.3 MHz against 20 MHz,
               ``ring_clk`` cycle                            *Hoist-SYNC specification*, introduction
=============  ============================================  ========================================

Mutant 10 needs the clock rates. Without them the ring could take an update
before the core end of the crossing leaves reset, and the unreset first
stage would carry it. Mutant 14 passes without them. The proof of mutant 94
constrains neither ``scan_en`` nor a reset after the first step.

Mutant 94 loads ``sweep_tau`` one cycle after the original in the first
drain of every sweep, and before the first result after a reset. The proof
runs in two steps. The read guard shows that the estimator never reads
``sweep_tau`` in a cycle where the copies differ. It needs invariants on the
read pipeline markers, the group and row counters and the drain, which are
asserted and proved with it. The second step lets the copy take the
original's value in the cycles that read it, which by the guard changes no
reachable state, and proves every output equal with ABC's signal
correspondence (``&scorr -G 1``) and PDR. The correspondence holds from the
second step on, so a bounded check of the first three steps covers the
start. The units are wired as in the top level, with ``LAGS`` = 8.

Each miter was shown to reject a visible mutation in the same unit, with a
trace from reset that fails the output assertion.

The step numbers are those of the last run, since PDR may find another
trace each time.

======================  ==============================================  =============
Miter                   Visible mutation                                Fails at step
======================  ==============================================  =============
sweep control           ``row_valid`` never reset                       0
ring crossing           ``u_ring.taken`` never reset                    16
ring crossing           ``acknowledge`` loads without ``cmd_done``      19
sweep to estimator      ``res_valid`` never reset                       0
sweep to estimator      ``stat_short`` without ``capture_running``      2
======================  ==============================================  =============

The test for mutant 103
-----------------------

The profile accumulator latches N when the first lag result of the first
period of an integration reaches it (*Hoist-SYNC specification*, Profile
accumulator). A ``CTRL.int_len`` write performed in that same cycle does not
count, as for a strobe and a CTRL write in one cycle (*Hoist-SYNC
interface*, Where requests meet). The mutant also latches in the next cycle,
so it takes such a write.

The run ``int_len_latch`` loads code 0 with every chip +1 and drives samples
that give yi = 1, so every bin of a period sums 512 and a read-out shows N
directly. One period alone locates the latch edge from the sync word,
``UPDATE_CYCLES`` and ``SWEEP_CYCLES``, adding 39 edges from the first read
address to the accumulator. The bench then moves each strobe by up to 19
cycles until a ``ring_clk`` edge times the write, and writes ``int_len`` 1
one cycle before the latch of period 1, where N = 2 must apply, and in the
latch cycle of period 3, where N = 1 must stay. If either edge were off by
one, the original would fail one of the two.

::

    int_len_latch: sync word loaded at edge 13705, UPDATE_CYCLES 95, SWEEP_CYCLES 1028:
                   the first result latches N 47 edges after the last sample
    int_len_latch: CTRL.int_len 1 written at edge 17971, one before the latch of period 1
    int_len_latch: CTRL.int_len 1 written at edge 21378, the latch of period 3
    int_len_latch: 1024 profile words and 6 sync words checked
    BENCH PASS

On mutant 103 the run fails with ``profile word 512 at drive cycle 7743: got
bin 0 data 000400000000, expected bin 0 data 000200000000``.

The bench may have twelve runs at most, and ``design.json`` lists twelve. The
bench therefore accepts a comma-separated list in ``+test``, and
``+test=zero,int_len_latch`` now takes the place of ``+test=zero`` in
``design.json`` and ``tb/run.sh``. Each test
in a list starts from its own power-up, and the watchdogs now count from the
start of their test. In a clone with that one change,
``signoff run signoff/hoist_sync.toml --only design,bench,mutants -j 4``
passed design and bench, and the mutant check caught mutant 103 with
``test=zero,int_len_latch``. All twelve runs, ``int_len_latch`` and the
combined run pass in Verilator, and both new runs pass in the four-state
simulator.

============================  ================  ==========================
Mutant check                  Mutants record    Clone with the new run
============================  ================  ==========================
all modules                   27 of 30          27 of 30
control logic                 17 of 20          18 of 20
survivors proved equal        none              6, 10, 14, 94
============================  ================  ==========================

The sign-off still lists 6, 10, 14 and 94 as survivors, because its own
proof gives up after about a minute and only a failing run counts as caught.

What remains
------------

Mutant 105 lets a waiting code store read run in the cycle that requests
priming, instead of after the four priming reads, and so skips the second
priming. The read still waits until the sweep has issued its last row read
(*Hoist-SYNC specification*, Code store), the window is primed after it and
every word is the same. Only timing changes. In the ``reset_ring`` run the
reads after the ring reset finish 7.9 us sooner on the mutant, and sync word
1 comes 6 cycles later (drive cycle 15172 against 15166), with every
profile and sync word matching. You can repeat the comparison with the copy
that ``run.sh`` leaves behind::

    TB_BUILD=build/mutants/tb/105 TB_DESIGN="$(ls build/mutants/copies/105/rtl/*.sv)" \
        tb/run.sh reset_ring

No document fixes these cycles, so no test can reject the mutant against the
specification, and no equivalence proof exists because the outputs move. It
stays listed.

Not run or not checked: the gate-level runs of the new run (the sign-off's
gatesim), the whole sign-off, and ``LAGS`` other than 8 in the proofs. The
test places its writes with two latencies of the block, 39 edges to the
accumulator and 4 edges across the ring crossing, which synthesis keeps
cycle for cycle. Yices returned an induction trace for the miter of mutant
94 in which the two copies diverged from equal states, so that miter runs on
z3 and ABC only.
