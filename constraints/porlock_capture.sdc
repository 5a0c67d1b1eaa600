# Porlock-SLD capture mode

set test_period 20.0

# Test controls
# The tester holds test_mode high. scan_en is left free and given the
# tester's quarter period like every other input, because it falls before and
# rises after each capture pulse, and held by case analysis its buffer tree to
# the scan flops and the macro enables would be timed in no mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/porlock_test.sdc

# Scan enable
set_input_delay {*}$clk_ports -max $tester_budget [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0.0 [get_ports scan_en]
