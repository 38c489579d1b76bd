Outline from the scan-swapped netlist
=====================================

The outline of the first sign-off (2130.72 by 1334.34 um) was solved for
46% from the synthesized netlist, 605,201 um2 of standard cells. The next
layout stage swapped all 5,280 flops for their scan twins, so placement
started from 682,057 um2 and filled 49.5% of the L. The floorplan check
compared the settings' own area with itself and could not see it.

The scan swap is now the first layout stage, with the nine scan-out
buffers, and the floorplan stage measures that database and solves the L
from it. The floorplan check reads the floorplan stage's DEF and holds its
starting utilization to 46% within one point. Macros and pins are placed by
the same queries on the new outline.

The floorplan stage of the layout run at commit 0b9b838 printed::

    scan-swapped netlist: standard cells 682138.2 um2, macros 371783.4 um2
    solved outline: 2211.84 x 1383.48 um, frozen outline: 2211.84 x 1383.48 um

and the floorplan check, on the same run and on the old layout::

    PASS utilization: starting netlist of 41247 instances, cells 682138 um2 and macros 371783 um2
         over the L core of 2293797 um2: 0.4595 (target 0.46 within 0.01)
    FAIL utilization: starting netlist of 41238 instances, cells 682057 um2 and macros 371783 um2
         over the L core of 2130307 um2: 0.4947 (target 0.46 within 0.01)

The old layout's starting DEF was the power-grid stage's, the first DEF
written after the scan swap in the old stage order. The 81 um2 between the
two cell areas are the nine scan-out buffers, which the old flow added
after global placement. The floorplan stage also failed once as it must,
while the frozen width in the settings was still a guess (2214.72 um)::

    Error: floorplan.tcl, 42 the netlist solves to a die of 2211.84 x 1383.48 um, not the frozen outline

======================  ========================  ========================
Quantity                Before                    After
======================  ========================  ========================
Sized from              synthesized netlist       scan-swapped netlist
Standard cells (um2)    605,201 (sizing)          682,138 (measured)
Die (um)                2130.72 x 1334.34         2211.84 x 1383.48
Die area (um2)          2,843,105                 3,060,036
Notch corner (um)       1171.68, 669.06           1216.32, 691.74
Core area of the L      2,130,307 um2             2,293,797 um2
Starting utilization    49.5%                     45.95%
======================  ========================  ========================

The die area lies inside the outline goal of the limits, 3,050,000 to
3,130,000 um2. The layout, the whole sign-off and every project check were
run again on the new outline. Their figures are in the runs table and in
the release sign-off record.
