# ECO on the routed layout
#
# Global routes estimate the long nets that cross the drb pair with less
# capacitance than extraction finds on their detailed routes. This stage
# extracts the routed wires, repairs slew and capacitance against them with a
# margin, buffers input ports that the repairs left driving logic, places only the new and resized cells, reroutes only their nets and
# fills the rows again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out $::env(RESULTS_DIR)
set top $::env(DESIGN_NAME)
set margin $::env(ECO_MARGIN)

source [file join [file dirname [info script]] eco_steps.tcl]

extract $out/before.spef
puts "eco: extracted, before repair: [electrical_misses]"

# Remember the cells, then repair
set before [remember_cells]
remove_fillers
global_route -start_incremental

# Buffer the macro inputs with too much slew, then repair the rest
if {[info exists ::env(ECO_MACRO_SLEW)]} {
  buffer_macro_inputs $::env(ECO_MACRO_SLEW) $::env(ECO_MACRO_BUFFER) $::env(MACRO_HALO_Y)
}
repair_design -slew_margin $margin -cap_margin $margin

# Repair setup on the extracted wires, where the settings ask for it
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
source [file join [file dirname [info script]] port_buffers.tcl]

# Split the clock leaves that break the clock slew limit
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  split_clock_leaves $::env(ECO_CLOCK_SLEW)
}

place_and_route_changes $before $out/drc.rpt

# Extract the final wires once more and write the stage
extract $out/after.spef
puts "eco: extracted, after repair: [electrical_misses]"
write_db $out/$top.odb
write_sdc -no_timestamp $out/$top.sdc
