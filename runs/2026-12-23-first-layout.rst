First layout pass
=================

The synthesized netlist of commit 290cdd8 (5,280 registers, 606,743 um2 of
standard cells) went through the whole layout flow on the floorplan of the
physical plan, with the outline derived from an earlier count of
594,657 um2.

Before timing repair, placement missed the clock by 0.98 ns on the Kalman
filter's product register and by 2.17 ns on an earlier netlist at the lag
trees' first stage registers (``u_correlator.g_lag[*].u_tree.stage_i``),
which sit up to 2 mm from the sample buffer's read registers. Repair
buffered the broadcast, and no RTL change was needed.

Two faults came up on the way and were fixed in the flow.

- Hold in shift mode. The request and acknowledge synchronizers of the ring
  crossing missed hold by 0.24 ns at 42 endpoints in shift mode, where
  ``clk`` and ``ring_clk`` run in step but their trees differ by about
  0.7 ns (1.24 to 1.37 ns against 0.67 ns). A hold repair with the shift
  constraints alone now follows the clock tree.
- Capacitance on the broadcast. Routed read-register nets
  (``u_sample_buffer.row_data``) reached 341 fF against the 300 fF limit.
  Repair now keeps a 20% margin on slew and capacitance.

==============================  ==============  ==============
Point (slow corner, setup)      WNS (ns)        Hold, fast (ns)
==============================  ==============  ==============
Placed, before repair           -0.977
Placed, after repair            +0.870
After clock tree                +0.566          +0.100
After global route              +0.623          +0.100
Final, flow's own extraction    +0.559          +0.042
Sign-off, both modes            +0.243          +0.041
==============================  ==============  ==============

Global routing left 0.8% of the die over capacity, at most 132% at the west
edge of the upper arm. Detailed routing ended with no violation and the
antenna check found none. The sign-off groups placement, macros, grid,
antenna, clocks, routing, slack and electrical passed on this layout. DRC,
LVS, power and IR were not run in this pass.
