Mutant survivors
================

The first mutant check (commit 43a0828) caught 26 of 30 mutants over all
modules and 13 of 20 in control logic, one short of the bar of 14. Each
survivor was read against the specification, and five got a test that
fails on them (commit 92eb08a).

=====  =======  =================================================  ============================================
No.    Draw     Mutant                                             Outcome
=====  =======  =================================================  ============================================
104    control  last update count never loads                      caught: workload checks UPDATE_CYCLES[15:0]
102    control  COUNTS.short bit 6 stuck at 0                      caught: periods drives 66 short periods
100    control  sweep never ends when a row write meets its last   caught: integrate64 moves row writes across
                row read                                           the end of each sweep
109    control  a command runs while a code store access waits     caught: reset_ring resets the ring while a
                                                                   code store read waits
15     all      negative clamp of the phase loop integrator off    caught: track drives the integrator into its
                by one                                             clamp and reads NCO_FREQ
6      all      ``marks_addr`` not reset                           not observable: reloaded every cycle from
                                                                   signals held at 0 in reset
10     all      ring request synchronizer first stage not reset    not observable: both crossing ends are in
                                                                   reset together and it samples 0
14     all      ``request_seen`` follows the synchronizer always   not observable: the request cannot flip while
                                                                   a command is in flight
94     control  ``sweep_tau`` loads one cycle late                 not observable: read 19 cycles after the
                                                                   sweep, loads carry the same value
105    control  a waiting ring read runs in a priming cycle        not observable: same data and window either
                                                                   way, only five cycles sooner
103    control  ``last_period`` also loads without a result        not observable without a CTRL.int_len write
                                                                   in one exact cycle, which the model cannot
                                                                   place
=====  =======  =================================================  ============================================

After the tests the check caught 27 of 30 and 17 of 20 (``--only mutants``
with its own output folder). The six survivors stay listed here. Each
reasoning above was done by reading the RTL and probing the testbench, and
none of them was proved formally.
