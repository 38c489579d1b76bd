Release 1.4 at 150 MHz
======================

Release 1.5 is release 1.4's function on a 6.667 ns core clock. Before any
change of RTL or layout, release 1.4's RTL was synthesized and laid out with
the 150 MHz constraints (``constraints/hoist_sync_rel15_func.sdc`` with
``hoist_sync_rel15_data_slew.sdc`` and ``hoist_sync_rel15_shift.sdc``) and
release 1.4's stages and settings unchanged. ``make rel15-measure-classes``
builds it in ``build/rel15/measure`` and sorts the setup endpoints of ``clk``
by class with ``scripts/timing_classes.py``, at placement (the placer's
estimate) and on the final layout (the flow's extraction scaled to the
sign-off's slow RC corner, with scan enable and test mode held at 0, OCV and
uncertainty). ``make rel14-classes`` gives the same table for release 1.4's
own layout at 7.5 ns. A scratch sign-off configuration with the 1.5 limits
then ran ``slack,clocks,electrical,sdc,constrained`` on the measured layout.

Result
------

No endpoint fails at placement or on the final layout, and the sign-off
passes setup and hold.

=====================================  ============  ============  ============
Setup slack by class (ns)              1.4, 7.5 ns   1.4 at 6.667  1.4 at 6.667
                                       final         placement     final
=====================================  ============  ============  ============
Code window into the lag trees         +0.390        +0.430        +0.230
Estimator and divider                  +0.710        +0.370        +0.330
Broadcast into the lag trees           +0.910        +0.730        +0.370
Front end, sweep, buffer, registers    +0.800        +0.430        +0.370
SRAM read data                         +1.230        +0.570        +0.420
Profile read-modify-write              +0.960        +0.840        +0.470
Per-lag accumulation                   +0.880        +0.560        +0.490
Lag tree sum                           +0.750        +0.600        +0.530
Ports                                  +0.950        +0.630        +0.680
Clock-gate enables                     +1.640        +1.770        +1.330
SRAM inputs                            +4.400        +3.740        +3.410
Failing endpoints                      0             0             0
=====================================  ============  ============  ============

The class of an endpoint follows its worst path (start and end point). The
final table lists 10,961 endpoints, the scan data inputs among them.

================================  ============  ============
Sign-off, slow corner, OCV        1.4, 7.5 ns   1.4 at 6.667
================================  ============  ============
Setup slack                       +0.407 ns     +0.207 ns
Hold slack                        +0.129 ns     +0.099 ns
Clock skew                        0.138 ns      0.139 ns
Clock report (own)                0.149 ns      0.145 ns
Standard-cell area                763,011 um2   775,535 um2
================================  ============  ============

Cause
-----

The SRAM reads lost the whole 0.833 ns of the shorter period (+1.23 to
+0.42 ns), since their 5.3 ns clock-to-output and their capture register at
the pins leave nothing for repair. Every logic class lost less, because the
layout's repair sizes and buffers its paths to the period it is given. The
broadcast into the lag trees lost 0.54 ns and the code window 0.16 ns. Both
end in the lag trees' first compression stage, where a row bit or a chip of
the window meets about fifteen gates of negation and compression after a
wire from the bank channels or from the code store. They are the two
weakest classes of the measured layout and hold the worst path.

The skew of the tree did not move (0.139 ns), but the skew bound of 2% of
the period is 133 ps at 6.667 ns, so release 1.4's tree fails it. The data
slew limit of 0.85 ns was met on this layout.

What follows
------------

No class asks for a new pipeline stage at 150 MHz, and the latency, sweep
and update counts of release 1.4 stand. The physical plan's section for
release 1.5 takes the classes one by one, and the tree is built again for
the 133 ps bound. The locked testbench cases fail at 6.667 ns on release
1.4's RTL as well (11 of 12 runs, with the same first failures as release
1.5), because their ring timing is counted in cycles of the 7.5 ns clock.
That is taken up in the release 1.5 records.

Not run on the measured layout: DRC, LVS, power, IR drop, the bench and
the other sign-off checks.
