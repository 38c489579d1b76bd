Hoist-SYNC physical plan
========================

Hoist-SYNC is placed in the notch of the node chip beside the decimation
block. This document gives the outline, the placement of the memories and
pins, the power grid, the clocks and the scan structure, and derives the
main sizes. The figures in it name the run that produced them. Run records
are in ``runs/``.

Outline
-------

The block is an L. Its bounding box has W:H = 1.6:1, and the upper-right
notch of 0.45W by 0.5H holds the decimation block, which sits next to the
ADCs. The notch is free of every shape of this block, including rows, grid
and wires.

Utilization is standard-cell plus macro area over the L-shaped core, with
the notch taken out. The L has an area of ``W*H*(1 - 0.45*0.5) = 0.775*W*H``.
With a starting utilization of 46%, the core must hold
``(A_cells + A_macros) / 0.46``, so::

    0.775 * 1.6 * H^2 = (A_cells + A_macros) / 0.46
    H = sqrt((A_cells + A_macros) / (0.46 * 1.24))
    W = 1.6 * H

The seven macros take 372,000 um2. The bank stack of the sample buffer
needs a height of at least 1,155 um in the upper arm (below). The outline
is computed from the measured area at RTL freeze and fixed there.

Memories
--------

=================  ==========================  ===  ====================
Use                Macro                       No.  Size (um)
=================  ==========================  ===  ====================
Sample buffer      RM_IHPSG13_1P_64x64         4    784.48 x 64.36
Code store         RM_IHPSG13_1P_256x16        1    236.8 x 118.78
Profile banks      RM_IHPSG13_1P_256x48        2    596.48 x 118.78
=================  ==========================  ===  ====================

Every macro has its signal pins on one long edge and its supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) upright on Metal4. The clock-to-output
at the slow corner is about 5.3 ns, so every read lands in a register placed
at the macro's pins with no logic between.

Regions
-------

The regions follow the data flow.

==============================  ==================================================
Region                          Contents
==============================  ==================================================
Upper arm, west                 The four sample banks stacked, each R0 with its
                                pins facing down into a channel of about 80 um
                                that holds its read, write-data and address
                                registers
Upper arm, east by the notch    Sample pins, front end, row assembly, write
                                holding register, sweep control
Inner corner                    The read bus turning down into the lower arm
Lower arm, centre               The lag trees in lag order along the bus,
                                accumulators, holding bank, code window
Lower arm, south edge           Both profile banks, MX with pins facing up to
                                the read-modify-write logic, profile port pins in
                                the gap between them
Lower arm, west                 Register file, ring domain, code store, ring and
                                test pins
Lower arm, east under notch     Drift estimator and the sync word register at the
                                east pins
==============================  ==================================================

Four banks of 64.36 um with 80 um channels make a stack of 577 um, so the
upper arm, which is 0.5H tall, needs H of at least 1,155 um. If the measured
area gives a lower outline, the banks pair face to face, R0 over MX, around
two shared channels, which saves about 80 um.

The read bus is 256 bits wide and runs from the channels to the farthest lag
tree, about 2.1 mm. Each tree compresses the broadcast bits in the cycle in
which they arrive, so no tree registers the raw row, and one spare pipeline
edge is kept for a repeater register on the broadcast.

Pins
----

==================  ================================================
Interface           Edge
==================  ================================================
Samples in          Inner vertical edge of the notch (x = 0.55W)
Period strobe       South
Profile out         South, between the profile banks
Sync word           East edge of the lower arm
Register ring       West
Test                West
``clk``, ``rst_n``  South, middle
==================  ================================================

Power grid
----------

Standard-cell rows have Metal1 rails. Metal5 carries horizontal straps that
also cross the macros' Metal4 supply pins, and TopMetal1 carries vertical
straps that are the block's supply pins. TopMetal2 belongs to the chip, and
signals route on Metal1 to Metal5.

The static IR-drop limit is 3% per rail, and it is the chip's budget. The
block's grid is designed for 1.5%, so the chip's grid above it keeps the
other half. The chip feeds the block only where its horizontal TopMetal2
straps, taken on a 200 um pitch, cross the block's TopMetal1 straps.

Clocks
------

============  ============  ==========  ============  ===========================
Clock         Port          Functional  Scan shift    Relation
============  ============  ==========  ============  ===========================
Core          ``clk``       7.5 ns      50 ns         drives every SRAM
Ring          ``ring_clk``  50 ns       50 ns         asynchronous to ``clk``
============  ============  ==========  ============  ===========================

Uncertainty is 225 ps for setup and 50 ps for hold in both modes, with 5%
on-chip variation, early and late. The tree of ``clk`` starts at its south
pin and keeps the kit's fanout limit of 8. The SRAM clock pins are balanced
with their read registers. The ring domain has its own small tree.

The only crossings are the ring's request toggle and held frame into
``clk``, and the acknowledge toggle and held read data back into
``ring_clk``. Each is bounded by one core period, because the held frame and
data are stable for at least two cycles of the receiving clock when they are
sampled.

Clock gates are wrapped ``sg13g2_slgcp_1`` cells whose test enable is
``scan_en``. They gate the correlator outside the sweep and its drain, the
estimator while idle, the front-end pipeline on sample valid, and the
register file and profile port when idle.

Scan
----

Every flop is a scan flop. There are eight chains on ``clk``, balanced
within one flop and stitched in placement order, and chain 8 on
``ring_clk``. No chain mixes clocks or ends on the first stage of a
synchronizer. In ``test_mode`` the reset synchronizers are bypassed by the
reset ports. The scan shift mode runs both clocks at 50 ns with a budget of
10 ns on every port.
