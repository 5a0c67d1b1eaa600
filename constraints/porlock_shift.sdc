# Porlock-SLD shift mode

set test_period 40.0

# Test controls
# The tester holds test_mode and scan_en high while it shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/porlock_test.sdc
