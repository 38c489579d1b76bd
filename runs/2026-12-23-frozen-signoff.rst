Whole sign-off at the frozen outline
====================================

At RTL freeze the outline was computed again from the synthesized netlist
(605,201 um2 of standard cells instead of the earlier 594,657), which gives
a die of 2130.72 by 1334.34 um. The IR check now takes its sources only at
the chip's feed points, 107 on VDD and 111 on VSS, in place of every pin
shape. ``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout
of commit 049fbba, with its own build folder.

::

    PASS  slack        39 of 39 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 208 s
    PASS  ir           2 of 2 items passed, 408 s
            note: static, with ideal supplies: VDD at the 107 points of
            power.sources; VSS at the 111 points of power.sources
    PASS  lvs          12 of 12 items passed, 487 s
    PASS  drc          3 of 3 items passed, 1372 s
    SIGNOFF PASS hoist_sync: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The floorplan check that follows in ``make signoff`` failed on this layout:
38 strap shapes in the notch and 4 west pins off their edge. The layout was
right. The check rounded the notch corner's height, exactly 176.5 rows, to
even and put the corner one row (3.78 um) lower than the layout's Tcl does.
The check now rounds half away from zero and passes on the same DEF.

==============================  ==============  ==============
Figure                          Commit 43a0828  Commit 049fbba
==============================  ==============  ==============
Die (um)                        2119 x 1327     2131 x 1334
Setup slack, slow (ns)          +0.243          +0.263
Hold slack, fast (ns)           +0.041          +0.072
Clock skew (ns)                 0.223           0.293
Power, workload (mW)            not run         32.6
IR drop                         not run         0.05%
Cell area (um2)                 750,779         757,744
==============================  ==============  ==============

The formal proof of the read latency did not run, because it is not in the
repository yet.
