`verilator_config
// The kit's SRAM and cell models are read as they are, not linted
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/tb/models/*"
