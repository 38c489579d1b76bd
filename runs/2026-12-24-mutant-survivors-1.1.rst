Mutant survivors of release 1.1: proofs
=======================================

Release 1.1 is the RTL of release 1.0 with the code change patch, which
adds a code change flag (``swept_change``, ``sweep_change``) from the sweep
control through the correlator to the profile accumulator and the
estimator. The mutant check of its sign-off left six survivors. Mutants 6,
10, 14 and 94 are the survivors of release 1.0 in the patched units, and
mutant 32 is new. Each of the five is now proved equal to the patched RTL
from reset. Mutant 105 remains, for the reason given in *Mutant survivors:
tests and proofs*, What remains. The RTL was not changed.

Running the proofs
------------------

The mutant script takes the source root as its one argument. Without it,
the script works on ``rtl/`` of the repository and writes to
``build/mutants`` as before. To run the release 1.1 proofs, make the patched
copy and then run this from the repository root::

    formal/mutants/run.sh build/eco/src

The output goes to ``build/eco/mutants``, which you can move with
``MUTANTS_BUILD``. The script recognizes release 1.1 by the code change
flag in the sweep control, reads the harnesses with ``CODE_CHANGE`` defined
so that they connect and compare the flag, and runs the survivors of that
release. It ends with ``13 passed, 0 failed``. On four jobs it took 2 min
40 s from an empty build folder, and the release 1.0 run still ends with
``13 passed, 0 failed`` in 1 min 32 s.

=======  ===========================================  ============  ==========
Mutant   Proof                                        Outcome       Run time
=======  ===========================================  ============  ==========
6        sweep control miter, k-induction (z3)        proved equal  0 s
10       ring crossing miter, PDR                     proved equal  8 s
14       ring crossing miter, PDR                     proved equal  9 s
32       correlator miter, k-induction (z3)           proved equal  66 s
94       sweep to estimator miter: read guard by      proved equal  0 s, 28 s
         k-induction (z3), outputs by signal                        and 20 s
         correspondence and PDR, first three steps
         by BMC
105      none                                         remains       none
=======  ===========================================  ============  ==========

Every visible mutation was rejected with a trace that fails the output
assertion, as in release 1.0 (steps 15 and 19 in the ring crossing, 2 in the
sweep to estimator miter, 6 in the new correlator miter).

Changes for release 1.1
-----------------------

The sweep control and sweep to estimator miters compare the code change
flag with the other outputs, and the estimator of each copy reads the flag
of its own correlator. The ring crossing units are unchanged by the patch.

Mutant 94 of release 1.1 inverts the enable of ``sweep_tau`` alone, while
``sweep_change`` in the same register block keeps ``emit``. Its copy is
made from the release 1.1 text of that block. The read guard and its
invariants needed no change, because the estimator still reads
``sweep_tau`` only in the first step of its update.

Mutant 32
---------

Mutant 32 ties the correlator's clock gate enable to 1, so the gated clock
runs in every cycle. Behind the gate are the two stages of each lag tree,
the accumulators, the holding bank and the result registers. The
accumulators load only while ``marks_sum`` is valid, the holding bank only
on ``hold_load`` and the results only on ``emit``, and in each of these
cycles the original gate is open too. The lag tree stages are the only
registers that load differently. The mutant loads them in every cycle, but
a tree register is read only while a valid row marker sits in its stage,
and that row entered with the gate open in both copies.

The miter holds the original and the mutated correlator with shared inputs
and the units wired as in the top level (``LAGS`` = 8,
``REPEAT_BROADCAST`` = 0). Its inputs are free, so the proof covers any
sweep control. Both start in reset, and every register of the copy reads
the original's register in the first step, as in the miter of mutant 94.
The clock gate cell is reduced to a clock enable before the proof. The
assertions are these, and k-induction of depth 2 proves them all:

=========================================  =====================================
Assertion                                  Holds
=========================================  =====================================
every output                               in every step
marker, hold and drain registers           in every step
accumulators and holding bank              in every step
first tree stage                           while ``marks_stage`` is valid
second tree stage                          while ``marks_sum`` is valid
=========================================  =====================================

The miter was checked against two bad inputs. The control mutation drops
``marks_stage`` from the gate enable, so the second tree stage misses its
row, and PDR fails the output assertion at step 6 from reset::

    failed assertion correlator_miter._witness_.check_2755 at formal/mutants/correlator_miter.sv:70.5-70.37 step 6

In a single run without the shared start, the proof of mutant 32 failed at
once in the base case on the accumulator and holding bank pairs::

    engine_0 (smtbmc z3) returned FAIL for basecase
    failed assertion correlator_miter._witness_.check_2783 at formal/mutants/correlator_gate.svh:19.5-19.73

The control runs with every script run. The second check was run only once.

======================  ==========================  ==========================
Survivor                Sign-off of release 1.1     After this run
======================  ==========================  ==========================
6, 10, 14, 94           survived                    proved equal
32                      survived                    proved equal
105                     survived                    remains
======================  ==========================  ==========================

What was not checked
--------------------

The sign-off itself was not rerun, so it still lists all six survivors.
Mutant 103 is caught by the release 1.1 sign-off and its testbench run is
left to the release 1.0 script. The comparison of mutant 105 on the
``reset_ring`` run was not repeated on release 1.1, although the code store
is unchanged by the patch and the copy is left in
``build/eco/mutants/copies/105``. The proof of mutant 32 covers
``REPEAT_BROADCAST`` = 0 only, which is the value of the top level, and no
proof was run with ``LAGS`` other than 8.
