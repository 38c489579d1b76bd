First synthesis and the lag parallelism
=======================================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) with every
register kept, same-polarity mapping and wire estimates from the technology
LEF, once for each lag parallelism of interest. The count is the sign-off
size check's: cells without buffers, ties and macros.

=====  ===========  =======  =========  ==================  ================
LAGS   Logic cells  Buffers  Registers  Std-cell area um2   With macros um2
=====  ===========  =======  =========  ==================  ================
8      39,030       1,865    5,131      594,657             966,441
10     43,208       2,457    5,502      657,505             1,029,289
12     47,534       2,579    5,876      718,252             1,090,035
=====  ===========  =======  =========  ==================  ================

All three counts were measured (``make synth`` with ``LAGS`` set, commit
290cdd8). The count nearest the planned 32,000 cells is the one at
LAGS = 8, so P stays 8 and the throughput target is
32 x 32 + 32 = 1,056 cycles.

The count lies 22% above the estimate. The estimator alone takes about
9,000 cells, of which the Kalman filter's sequenced arithmetic is about
5,200, and the front end's rotator and interpolator and the register file's
32-bit settings make up much of the rest. Nothing was padded or cut. The
sign-off size limit is 1.5 times the locked 64,000.

Before any wire or repair, the worst ideal-clock paths at 7.5 ns were in the
Kalman filter's product accumulation, the front end's rotator and the
CORDIC, 0.6 to 0.86 ns short. They are the first candidates for RTL fixes
once placed timing is read.
