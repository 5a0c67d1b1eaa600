# Last repair before detailed routing

global_route -start_incremental

# Time the vias as the technology LEF gives them
source [file join [file dirname [info script]] cut_resistance.tcl]

# Balance the clock trees again on the global routes, which time the large
# clk tree up to 0.25 ns earlier than the placement did
estimate_parasitics -global_routing
set balance_wires -global_routing
source [file join [file dirname [info script]] clock_balance.tcl]

# Repair slew and capacitance once more, because the setup and hold repair
# after the first pass leaves long nets behind
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
