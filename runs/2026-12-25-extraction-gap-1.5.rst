Release 1.5: the flow's timing against the sign-off's, split
============================================================

Release 1.5's target asks the flow's worst setup path to fall within 50 ps
of the sign-off's, or the rest of the gap to be named with its cause. The
layout record (*Hoist-SYNC runs*, release 1.5 layout) left about 50 ps of it
in the data path through the lag trees' compression, not split further.
This run splits it.

What was run
------------

``make rel15-extraction-gap`` on the working build of release 1.5 (the
layout of the record run at d7b624a; final DEF unchanged since), after the
whole sign-off run of that layout. The target:

- times the final layout in the router's timer with the functional mode and
  the sign-off's case analysis at the slow corner, once with the flow's own
  extraction (20 ohm cuts, capacitance scaled by 1.12, as the flow's
  ``signoff_rc`` stage writes it) and once with the sign-off's slow-corner
  parasitics file (``rel15/extraction_gap.tcl``);
- compares the two parasitics files net by net (``scripts/spef_compare.py``,
  which fails on a file with no net, a net in one file only or no unit; it
  was seen to fail on a file cut off before its first net).

Results
-------

======================================================  ==================
Timing of the final layout, slow corner, functional      Worst setup slack
======================================================  ==================
Sign-off (record run at d7b624a)                         +0.2462 ns
Router's timer, sign-off's parasitics                    +0.2467 ns
Router's timer, flow's extraction                        +0.1886 ns
======================================================  ==================

With the sign-off's parasitics the router's timer reads the sign-off's
figure within 0.5 ps, so the timers, libraries, constraints, clock
reconvergence and derates agree, and the whole gap of 58 ps is the
extraction::

    nets: 51171
    total capacitance: 472588.6 fF against 455983.1 fF, ratio 1.0364
    per-net ratio (nets above 2 fF, 32035): median 1.0540, 10th percentile 1.0086, 90th 1.1260
    per-net ratio (nets of 2 to 15 fF, 24627): median 1.0677

The router's extraction, from the same rules file and the same cut
resistances, gives 3.6% more capacitance in total than the sign-off's
extractor, and 5.4% more on the median net (6.8% on nets of 2 to 15 fF, the
gate-to-gate nets of the lag trees). Both files carry the 1.12 scale of the
slow corner in their unit, so the ratio is between the two extractors.

On the path from ``u_correlator.tree_row[18]`` (falling launch) into lag
tree 5's ``stage_q[0][7]``, timed in the router's timer with the two files
(a scratch script of the same commands with ``report_checks -from -to
-fall_through``): the data path from the clock pin is 56.7 ps longer with
the flow's extraction, spread over its 23 gates at 0.9 to 7.2 ps each, where
the loads are 1 to 7% larger; the launch clock is 3.8 ps later and the
capture clock 6.1 ps later, so the slack is 54.4 ps lower (+0.1923 against
+0.2467 ns). No single net or wire carries the gap.

Cause
-----

The flow's timing is pessimistic against the sign-off by the capacitance
that the router's extractor adds over the sign-off's: about 5% a net. The
flow does not correct for it; its repairs therefore leave that much margin
at the sign-off, about 58 ps on the worst path of release 1.5. Release
1.4's gap of 15 ps (+0.392 against +0.407 ns) was not split. The flow's slew
repairs already allow for the difference (the layout
repairs data slew to 0.75 ns against the limit of 0.85 ns).

Not run
-------

- The fast corner and hold were not split this way.
- The extractors were not compared net by net on the other releases.
- Why the router's extractor reads more capacitance from the same rules
  was not traced inside it.
