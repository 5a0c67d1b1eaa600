# Timing repair behind the clock trees

# Time the vias as the technology LEF gives them
source [file join [file dirname [info script]] cut_resistance.tcl]

# Read the constraints again, so that port delays count from the built trees
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the macros ahead of their registers, then balance the trees
source [file join [file dirname [info script]] macro_clocks.tcl]
set balance_wires -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Buffer the input ports that earlier repairs left driving logic directly
source [file join [file dirname [info script]] port_buffers.tcl]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
