# Porlock-SLD release 2.0 constraints for placement and repair

source constraints/porlock_flow.sdc

# Static test input
# test_mode is held at one value through every mode, 0 in func and mbist and
# 1 in shift and capture, so no path starts at it. Without this cut the
# one-period bound of the shared constraints times it into the tck domain's
# asynchronous resets, a path that no sign-off mode has, and repair works on it.
set_false_path -from [get_ports test_mode]
