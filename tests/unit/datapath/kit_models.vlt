`verilator_config
// The kit's SRAM and cell models are read as they are, not linted
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/tb/models/*"
// The estimator's schedule assertions, simulation only, read the core reset in a clocked block
lint_off -rule SYNCASYNCNET -file "*/hoist_sync.sv" -match "*core_rst_n*"
