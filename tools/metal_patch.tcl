# Router steps of the metal-only patch

# Hold nets to a range of routing layers
proc hold_net_layers {nets bottom_layer top_layer} {
  set_net_routing -layers $bottom_layer-$top_layer $nets
}

# Repair antenna violations with layer jumpers alone, no diodes
proc repair_antennas_by_jumpers {ratio_margin} {
  repair_antennas -jumper_only -ratio_margin $ratio_margin
}

# Count opens, dead ends, rings and metal-only joints of the wiring
proc wiring_fault_count {} {
  return [check_wiring -verbose]
}
