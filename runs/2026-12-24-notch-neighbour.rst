Neighbour in the notch
======================

*Hoist-SYNC integration notes* said that the OVERLAP polygon of the abstract lets a
placer put the decimation block in the notch, but no placer had read the
abstract. A probe in OpenROAD, and then in the router used for the views,
read the abstract of the cd99fbb release run with the kit's technology and
cell LEF, made a top of the block and a stand-in block of the notch's size
less a 20 um gap, and placed both.

``place_macro`` placed the block and refused the stand-in::

    [ERROR MPL-0041] Couldn't place u_neighbour. Found overlap with other macros: u_block.

It counts the block's bounding box, not the OVERLAP polygon. Placed through
the database (``setLocation``, ``setPlacementStatus FIRM``), the stand-in
passed ``check_placement``. One net from the stand-in to each of the 21
sample pins on the notch edge was then routed globally and in detail. In
OpenROAD the wires end on the notch edge, and in the router of the views
0.48 um inside the block's pins, which are 2 um deep. A first version of
the probe counted those ends as outside the notch, and now accepts points
inside the pins.

``scripts/views_notch.tcl`` is that probe, run by ``make views`` after the
abstract since commit 8879235. It fails when a net is unrouted, when the router reports a
violation, or when a wire point lies outside both the notch and the sample
pins. On the views of the cd99fbb layout::

    views: block 2211.84 x 1383.48 um, notch from (1216.32, 691.74)
    views: 21 pins on the notch edge
    views: place_macro refused the neighbour in the notch: MPL-0041
    views: neighbour at (1256.48, 731.9) um, placement legal
    views: 21 nets routed from the neighbour to the block's notch pins, no violation, none outside the notch and the pins

``make views`` of 8879235 on the release 1.1 layout of the same run gave the
same five lines, and its abstract again equalled release 1.0's.

``tests/scripts/notch_bad.sh`` (in ``make ownchecks-selftest``) widens the
obstructions of Metal2 to Metal5 over the notch in a copy of the abstract,
and the probe then fails::

    views: FAIL routing stopped: GRT-0116

The integration notes now tell you to place the decimation block through
the database. Not checked: the chip's own floorplan, pins of the stand-in
on other layers, and any placer that reads OVERLAP.
