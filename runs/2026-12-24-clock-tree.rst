Clock tree within its skew bound
================================

The physical plan built each tree to 150 ps, but the whole sign-off of
commit 6b6e8c4 recorded 0.293 ns of clock skew on ``clk``, and the
project's clock report 0.263 ns (midway between early and late arrival,
func at the slow corner). The first layout of the new outline (commit
0b9b838) still had 0.195 ns. The clock report now lists each branch (the
ungated tree, the SRAM clock pins and each clock gate) and the earliest
and latest sinks, and fails above the bound that the physical plan derives,
150 ps at the slow corner.

Diagnosis
---------

On the first layout of the new outline the ungated tree was both the
earliest and the latest branch::

    branch clk tree                                 1415    1.213    1.294    1.399
    early  clk  1.213 u_correlator.acc_done$_DFF_PP0_/CLK (tree)
    late   clk  1.399 u_sample_buffer.hold[183]$_DFFE_PP_/CLK (tree)

Latency grew with the distance from the south clock pin, and the latest
sinks were all in the channels of the sample bank stack. The clock gates
sat within 40 um of their sinks' centroid, so the gated branches were not
the cause. The routed lengths of the tree nets into the stack were 3 to 5
times their placed lengths (``clknet_5_14__f_clk``: 172 um of half
perimeter, 688 um routed; ``clknet_3_4_0_clk``: 444 and 1,357 um). Their
clusters joined registers of two neighbouring channels, and the wire had to
run round the 784 um bank between them, because an SRAM blocks Metal1 to
Metal4 and Metal5 runs only horizontally. The tree builder's wire model
does not see that detour. A repair of the routed tree by the router's own
command made the skew worse (152 to 155 ps) and was undone.

The same first layout had only 0.140 ns of setup slack at sign-off, on the
read of sample bank 0 (``A_DOUT[7]`` to ``u_sample_buffer.row_data[7]``),
because the placer had pulled the read register 450 um down from the bank
towards the lag trees, through four inverters of repeaters.

Fix
---

- Each sample bank channel's clock pins (its registers and its bank's
  ``A_CLK``, 66 to 295 a channel) are put on a clock buffer of their own at
  the channel's east end before the tree is built, so no net of the tree
  crosses a bank.
- The builder aims at 80 ps, since it stops near its aim and routing added
  45 to 60 ps. At an aim of 150 ps the builder itself stopped at 137 ps and
  the routed tree had 165 ps; at 60 ps the insertion delay grew by 0.2 ns
  and the skew to 172 ps.
- The 368 registers of the SRAM read pins are put at their pins before
  global placement, as the plan places them.
- A routed repair stage after detailed routing repairs the hold of the SRAM
  write paths on extracted wires (20 buffers), which missed by 36 ps at the
  fast corner once the read registers had moved.

Results
-------

Func mode, slow corner, midway between early and late arrival, over every
flop and SRAM clock pin; sign-off figures from its clocks and slack checks.

==========================  =============  ==============  ==============
Figure                      6b6e8c4        0b9b838         2280b2c
                            (old outline)  (first layout)  (this fix)
==========================  =============  ==============  ==============
Insertion, min (ns)         1.437          1.204           1.204
Insertion, mean (ns)        1.556          1.307           1.290
Insertion, max (ns)         1.700          1.399           1.339
Skew, clock report (ns)     0.263          0.195           0.135
Skew, fast corner (ns)      0.150          -               0.060
Sign-off clock skew (ns)    0.293          0.183           0.140
Sign-off setup slack (ns)   +0.263         +0.140          +0.778
Sign-off hold slack (ns)    +0.072         +0.071          +0.119
==========================  =============  ==============  ==============

After the fix the ungated tree spans 1.204 to 1.337 ns and the SRAM clock
pins 1.224 to 1.284 ns, 40 ps ahead of the mean, which favours the read and
the write hold. The latest branch is the profile readout gate's, 1.321 to
1.335 ns. The figures of the last column are from the layout run of commit
2280b2c and its sign-off groups slack, electrical and clocks; the whole
sign-off of the release gives the same layout.

Not done: the tree builder still has no view of the banks, so a change of
the stack could bring the detours back, and the clock report would then
fail on the bound.
