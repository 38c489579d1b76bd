# Frozen table of release 1.2 against the routed layout of release 1.0.
# Release 1.2 is a full-layer layout: only what the chip sees is held.

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.2 is laid out again on all layers from its own synthesis, so placement and the clock tree are its own; its ports, pins, pin order and outline are those of release 1.0, so that nothing changes for the chip."
