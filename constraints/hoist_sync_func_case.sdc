# Hoist-SYNC functional mode values

# Test inputs
# Hold scan enable and test mode at their functional values. The layout flow reads the
# functional constraints without this file, so that shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
