# Frozen table of release 1.7 against the routed layout of release 1.2.
# Release 1.7 is a new layout on all layers, so only the block's outside is held:
# its ports, their pins and order, and the outline.

[frozen]
start = "build/rel12/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.7 replaces release 1.2's layout in the chip's floorplan, so its ports, pin shapes, pin order and outline stay those of release 1.2, which are release 1.0's."
