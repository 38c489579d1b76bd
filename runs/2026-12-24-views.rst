Hand-off views
==============

``make views`` now writes every view that the chip team asked for and
checks each one before it finishes. The figures below come from a copy of
the previous layout, the last one that was complete, because the layout is
being rerun at a new outline. The copy's ``final.def`` has the same SHA-256
as the input listed in its sign-off report, and the timing below repeats
that sign-off (setup +0.263 ns, hold +0.072 ns, shift setup +5.02 ns). The
run is repeated on the new layout once its sign-off has passed, and the
figures here are then replaced.

::

    make views PNR_DIR=/var/cache/hoist_sync/views_dev/pnr \
        SIGNOFF_DIR=/var/cache/hoist_sync/views_dev/signoff/hoist_sync \
        VIEWS_DIR=/var/cache/hoist_sync/views_dev/views

The run took 99 s with four threads.

Cause and fix
-------------

The previous target copied the committed constraints, which source the
sign-off helper for the port budgets, so the chip team could not read them.
Its abstract had no OVERLAP shape, its GDS kept the die box on the boundary
layer across the notch together with 25 unused library cells as extra top
cells, and nothing was checked.

The constraints of each mode are now read into the routed block with the
three corners and their sign-off parasitics loaded and ``::clock_tree_built``
set, and written out again. Every budget is then a plain value on the clock
pin of the register nearest the mean arrival. The timing models are written
from those functional constraints without the port drivers, one corner to a
session. The abstract's obstructions are rewritten as the L, and the L is
given on the OVERLAP layer as a polygon. The GDS is pruned to the block and
the L replaces the die box on the boundary layer, which the kit's layer map
gives the die area (189/4, as in the kit's cells and SRAMs).

=============================  =============================  ==============================
View                           Before                         After
=============================  =============================  ==============================
GDS boundary layer (189/4)     die box, across the notch      the L
GDS top cells                  26                             1 (``hoist_sync``)
LEF OVERLAP                    none                           one POLYGON, the L
LEF obstructions               L on Metal1 to TopMetal1       L on Metal1 to TopMetal1
Constraints                    source the sign-off helper     stand alone, 338 budgets on
                                                              two reference pins
Constraints of the models      committed, read with helper    written func, drivers removed
Checks                         none                           GDS, LEF, SDC, fresh sessions,
                                                              Liberty against budgets
=============================  =============================  ==============================

GDS
---

::

    gds: die 2130.72 x 1334.34 um, notch from (1171.68, 669.06), boundary layer 189/4
    gds: dropped 25 unused top cells, 267 cells left
    gds: notch holds no shape or label on any of 33 layers
    gds: 189/4 holds the L (0,0;0,1334.34;1171.68,1334.34;1171.68,669.06;2130.72,669.06;2130.72,0)
    gds: one top cell hoist_sync, bbox (0,0;2130.72,1334.34)

The notch corner is taken from the routing blockages of the DEF and held to
the planned 0.45 W by 0.5 H within one site and one row.

Abstract
--------

::

    MACRO hoist_sync
      FOREIGN hoist_sync 0 0 ;
      CLASS BLOCK ;
      SIZE 2130.72 BY 1334.34 ;
      ...
      OBS
        LAYER OVERLAP ;
          POLYGON  0.000 0.000  2130.720 0.000  2130.720 669.060  1171.680 669.060  1171.680 1334.340  0.000 1334.340 ;
        LAYER Metal1 ;
          RECT  0.000 0.000 2130.720 669.060 ;
          RECT  0.000 669.060 1171.680 1334.340 ;

    lef: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, OVERLAP, TopMetal1 equal the L
    lef: no TopVia2 or TopMetal2 in the abstract
    lef: VDD on TopMetal1, 21 straps
    lef: VSS on TopMetal1, 21 straps
    lef: signal pins 21 on the notch edge, 61 on the south edge, 65 on the east edge, 26 on the west edge
    lef: 885 passed, 0 failed

Constraints
-----------

::

    create_clock -name clk -period 7.5000 [get_ports {clk}]
    set_propagated_clock [get_clocks {clk}]
    set_input_delay 2.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lag[3].u_tree.stage_q[2][8]$_DFF_P_/CLK}] [get_ports {smp_i[0]}]
    set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lag[3].u_tree.stage_q[2][8]$_DFF_P_/CLK}] [get_ports {sync_word[0]}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_i[0]}]
    set_case_analysis 0 [get_ports {scan_en}]

The ring budgets refer to ``u_ring.u_acknowledge_sync.meta$_DFF_PP0_/CLK``.
The fresh sessions gave the sign-off's worst slacks.

::

    read: func slow_1p08V_125C, worst setup slack +0.263 ns, worst hold slack +0.175 ns
    read: func typ_1p20V_25C, worst setup slack +2.056 ns, worst hold slack +0.117 ns
    read: func fast_1p32V_m40C, worst setup slack +2.717 ns, worst hold slack +0.072 ns
    read: shift slow_1p08V_125C, worst setup slack +5.023 ns, worst hold slack +0.175 ns
    read: shift typ_1p20V_25C, worst setup slack +5.952 ns, worst hold slack +0.117 ns
    read: shift fast_1p32V_m40C, worst setup slack +6.462 ns, worst hold slack +0.072 ns
    read: func slow_1p08V_125C, smp_i          setup +3.466 ns  hold +0.351 ns
    read: func slow_1p08V_125C, sync_word      setup +2.116 ns  hold +0.582 ns

The fresh sessions in OpenSTA loaded the netlist, one corner's SPEF, one
mode's constraints and the kit's Liberty of that corner, and nothing else.
None of the six logs holds a warning or an error.

Timing models
-------------

The setup arc of ``smp_i[0]`` at the slow corner, from the clock port
(rows by clock transition, columns by data transition)::

    timing_type : setup_rising;
    rise_constraint(template_221) {
     values("-0.65662,-0.64621,-0.63471,-0.60262,-0.57147,-0.52128,-0.45221,-0.35503,-0.2084",\

The budgets count from the mean clock arrival at the registers, and the
arcs from the clock port. ``scripts/views_liberty.py`` therefore adds the
model's clock tree latency on the worse side of each check and compares the
result with what the budget leaves, at 0.1 ns transitions and the loads of
the constraints. For the setup of ``smp_i`` the limit is
7.5 - 2.7 - 0.225 = 4.575 ns, and for the delay of ``sync_word`` it is
7.5 - 3.75 - 0.225 = 3.525 ns. Regenerate the table with::

    python3 scripts/views_liberty.py --views build/views --ports smp_i sync_word

========  =========  =====  ========  ============  ==========  ========  ========  ============
Corner    Port       Check  Arc (ns)  Latency (ns)  Block (ns)  Limit     Margin    Netlist
                                                                (ns)      (ns)      slack (ns)
========  =========  =====  ========  ============  ==========  ========  ========  ============
slow      smp_i      setup  -0.552    1.785         1.233       4.575     +3.342    +3.466
slow      sync_word  max    2.939     1.471         1.468       3.525     +2.057    +2.116
slow      smp_i      hold   1.092     1.471         -0.328      0.000     +0.328    +0.351
typ       smp_i      setup  -0.403    1.171         0.767       4.575     +3.808    +3.912
typ       sync_word  max    1.843     0.946         0.897       3.525     +2.628    +2.679
fast      smp_i      hold   0.522     0.652         -0.080      0.000     +0.080    +0.087
fast      sync_word  min    0.999     0.819         0.181       0.050     +0.131    +0.220
========  =========  =====  ========  ============  ==========  ========  ========  ============

The netlist slack is that of the fresh session with the same constraints.
Every margin of the models lies a little under it, as it should with the
latency taken on the worse side. All 169 ports with a budget are within it
at every corner, and each output's clock-to-output delay falls from the
slow to the typical to the fast model.

Checks seen to fail
-------------------

Each check was run once on a spoiled input and stopped the run.

===============================  ============================================  ===============================================
Check                            Spoiled input                                 Result
===============================  ============================================  ===============================================
Sign-off newer than the layout   report dated before ``final.def``             ``views: no sign-off run of the current layout``
GDS notch                        Metal2 box at (1500, 1000) in the notch       ``FAIL 1 shapes and 0 labels on 10/0``
GDS notch                        buffer cell and a label in the notch          10 layers reported, view removed
Notch from the layout            DEF without blockages                         ``no routing obstruction marks the notch``
LEF chip layers                  TopMetal2 rectangle in OBS, and on ``VDD``    ``TopMetal2 is named in the abstract``
LEF obstructions                 Metal3 over the bounding box                  ``obstruction on Metal3 is not the L``
LEF OVERLAP                      RECT of the bounding box                      ``OVERLAP is not described by one POLYGON``
LEF pin plan                     ``smp_i[0]`` on Metal4 away from the notch    wrong layer, off the notch edge
Written constraints              extra file unsetting the ring clock's         ``does not propagate ring_clk``
                                 propagation
Fresh session                    false path from a missing pin                 ``Warning 363 ... not found``
Fresh session                    driver named in the slow library, typ alone   ``Error 115 ... library not found``
Liberty against budgets          ``smp_i[3]`` input delay 7.0 ns               misses by 0.900, 0.457, 0.218 ns
Liberty corners                  slow model renamed as the fast one            132 outputs not ordered by corner
===============================  ============================================  ===============================================

Unchecked
---------

The check for a leftover ``source`` or helper name in the written
constraints cannot be provoked through the writer. It stopped the first
run on the word ``source=`` in the writer's header comment and now looks
for a ``source`` command. The pin
count of the models was not provoked either. The views have not been read
by a chip-level placer, so it is not yet shown that it honours the OVERLAP
polygon. The view GDS differs from the signed-off GDS only on layer 189/4
and in the pruned cells, and DRC was not run on it again.
