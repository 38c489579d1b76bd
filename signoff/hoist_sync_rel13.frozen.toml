# Frozen table of release 1.3 against the routed layout of release 1.2.
# Release 1.3 is a metal-only revision: base layers, placement, clock tree, pins
# and outline are held, and so is every layer from Via3 upward, so that only
# Metal1 to Metal3 and Via1 to Via2 may change.

[frozen]
start = "build/rel12/pnr/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "The revision is drawn with the spare cells and revision ties of release 1.2, whose cells all keep their places and masters, and its changed nets are routed in Metal1 to Metal3 and Via1 to Via2 only, so that the chip re-cuts at most five masks."
