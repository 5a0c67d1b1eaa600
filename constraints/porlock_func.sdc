# Porlock-SLD func mode

# Test controls
# Functional operation keeps scan and test logic out of every path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/porlock_functional.sdc
