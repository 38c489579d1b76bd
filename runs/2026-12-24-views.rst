Hand-off views
==============

``make views`` now writes every view that the chip team asked for and
checks each one before it finishes. The figures below come from the layout
of the new outline, in a clean checkout of commit 17a5908 after its whole
sign-off had passed (``make views`` there took 87 s with four threads). The
scripts were first written and tried on a copy of the previous layout,
where the fresh sessions repeated that layout's sign-off (setup +0.263 ns,
hold +0.072 ns). The release record names the run whose views are handed
over.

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

    gds: die 2211.84 x 1383.48 um, notch from (1216.32, 691.74), boundary layer 189/4
    gds: dropped 25 unused top cells, 266 cells left
    gds: notch holds no shape or label on any of 33 layers
    gds: 189/4 holds the L (0,0;0,1383.48;1216.32,1383.48;1216.32,691.74;2211.84,691.74;2211.84,0)
    gds: one top cell hoist_sync, bbox (0,0;2211.84,1383.48)

The notch corner is taken from the routing blockages of the DEF and held to
the planned 0.45 W by 0.5 H within one site and one row.

Abstract
--------

::

    MACRO hoist_sync
      FOREIGN hoist_sync 0 0 ;
      CLASS BLOCK ;
      SIZE 2211.84 BY 1383.48 ;
      ...
      OBS
        LAYER OVERLAP ;
          POLYGON  0.000 0.000  2211.840 0.000  2211.840 691.740  1216.320 691.740  1216.320 1383.480  0.000 1383.480 ;
        LAYER Metal1 ;
          RECT  0.000 0.000 2211.840 691.740 ;
          RECT  0.000 691.740 1216.320 1383.480 ;

    lef: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, OVERLAP, TopMetal1 equal the L
    lef: no TopVia2 or TopMetal2 in the abstract
    lef: VDD on TopMetal1, 22 straps
    lef: VSS on TopMetal1, 22 straps
    lef: signal pins 21 on the notch edge, 61 on the south edge, 65 on the east edge, 26 on the west edge
    lef: 885 passed, 0 failed

Constraints
-----------

::

    create_clock -name clk -period 7.5000 [get_ports {clk}]
    set_propagated_clock [get_clocks {clk}]
    set_input_delay 2.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_profile_acc.g_bank[1].captured[30]$_DFF_P_/CLK}] [get_ports {smp_i[0]}]
    set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_profile_acc.g_bank[1].captured[30]$_DFF_P_/CLK}] [get_ports {sync_word[0]}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {smp_i[0]}]
    set_case_analysis 0 [get_ports {scan_en}]

The ring budgets refer to ``u_ring.held_frame[4]$_DFFE_PP_/CLK``.
The fresh sessions gave the sign-off's worst slacks.

::

    read: func slow_1p08V_125C, worst setup slack +0.778 ns, worst hold slack +0.369 ns
    read: func typ_1p20V_25C, worst setup slack +2.070 ns, worst hold slack +0.217 ns
    read: func fast_1p32V_m40C, worst setup slack +2.713 ns, worst hold slack +0.119 ns
    read: shift slow_1p08V_125C, worst setup slack +4.972 ns, worst hold slack +0.369 ns
    read: shift typ_1p20V_25C, worst setup slack +5.939 ns, worst hold slack +0.217 ns
    read: shift fast_1p32V_m40C, worst setup slack +6.485 ns, worst hold slack +0.119 ns
    read: func slow_1p08V_125C, smp_i          setup +3.499 ns  hold +0.468 ns
    read: func slow_1p08V_125C, sync_word      setup +1.939 ns  hold +0.544 ns

The fresh sessions in OpenSTA loaded the netlist, one corner's SPEF, one
mode's constraints and the kit's Liberty of that corner, and nothing else.
None of the six logs holds a warning or an error.

Timing models
-------------

The setup arc of ``smp_i[0]`` at the slow corner, from the clock port
(rows by clock transition, columns by data transition)::

    timing_type : setup_rising;
    rise_constraint(template_224) {
     values("-0.31761,-0.3072,-0.29569,-0.2636,-0.23243,-0.18228,-0.11326,-0.01638,0.13047",\

The budgets count from the mean clock arrival at the registers, and the
arcs from the clock port. ``scripts/views_liberty.py`` therefore adds the
model's clock tree latency on the worse side of each check and compares the
result with what the budget leaves, at 0.1 ns transitions and the loads of
the constraints. For the setup of ``smp_i`` the limit is
7.5 - 2.7 - 0.225 = 4.575 ns, and for the delay of ``sync_word`` it is
7.5 - 3.75 - 0.225 = 3.525 ns. Regenerate the table with::

    python3 scripts/views_liberty.py --views build/views --ports smp_i sync_word

::

    corner           port           check      arc latency   block   limit  margin
    slow_1p08V_125C  smp_i          hold     0.705   1.199  -0.444   0.000  +0.444
    slow_1p08V_125C  smp_i          setup   -0.288   1.389   1.101   4.575  +3.474
    slow_1p08V_125C  sync_word      max      2.823   1.199   1.624   3.525  +1.901
    slow_1p08V_125C  sync_word      min      1.936   1.389   0.547   0.050  +0.497
    typ_1p20V_25C    smp_i          setup   -0.237   0.926   0.689   4.575  +3.886
    typ_1p20V_25C    sync_word      max      1.755   0.789   0.966   3.525  +2.559
    fast_1p32V_m40C  smp_i          hold     0.367   0.544  -0.127   0.000  +0.127
    fast_1p32V_m40C  sync_word      min      0.862   0.660   0.202   0.050  +0.152

The latency column is the model's clock tree latency on the worse side of
each check, and the block column what the arc leaves of the budget after
it. The fresh session's slack at the same ports (+3.499 ns setup of
``smp_i``, +1.939 ns for ``sync_word``) lies a little above the model's
margin, as it should with the latency on the worse side.

All 169 ports with a budget are within it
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
