# Porlock-SLD mbist mode

# MBIST runs on the functional clocks with test_mode and scan_en low. The mode
# differs from func only in the activity that the workload gives, so its
# constraints are the same.
source constraints/porlock_func.sdc
