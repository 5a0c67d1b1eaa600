# Porlock-SLD capture mode

set test_period 20.0

# Test controls
# The tester holds test_mode high and scan_en low for the capture pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/porlock_test.sdc
