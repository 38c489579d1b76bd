# Hoist-SYNC release 1.1 ECO settings

# Patch
# Cells that pass their input unchanged, so that any of their outputs
# carries the signal of the net ahead of them
set eco_buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}
# A new cell is placed among what it connects to, but for nets of more
# loads than this (clock, reset, scan enable)
set eco_anchor_fanout 16
# A new register joins a chain at a flop within this distance (um)
set eco_chain_radius 800.0
# Inverters, which pass the signal in pairs
set eco_inverter_pattern sg13g2_inv_*
# A clock leaf takes a new register only below the cells' fanout limit
set eco_leaf_fanout 8
# Buffers that only drive a port, never a source of copies
set eco_port_buffer_pattern scan_out_buffer_*
