# Hold repair in the capture mode

# Read the ECO's database with the capture constraints alone. The tester
# clocks clk, pclk and tck in phase there, so the hold of every crossing is
# timed, which the functional constraints cut.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(RESULTS_DIR)
set top $::env(DESIGN_NAME)
read_db $out/$top.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_steps.tcl]
read_spef $out/after.spef

# Repair hold at the fast corner, then place and route the new cells
set before [remember_cells]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
place_and_route_changes $before $out/drc.rpt

# Extract the final wires and write the database, whose constraints stay the flow's
extract $out/after.spef
puts "eco: capture hold, after repair: [electrical_misses]"
write_db $out/$top.odb
