# Timing repair behind the clock trees

# Read the constraints again, so that port delays count from the built trees
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the macros ahead of their registers, then balance the trees
source [file join [file dirname [info script]] macro_clocks.tcl]
set balance_wires -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Buffer the input ports that earlier repairs left driving logic directly,
# and keep later repairs off these buffers
set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set net [get_nets -of_objects $port]
  set bare 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_buffer]} {
      set bare 1
    }
  }
  if {$bare} {
    set stem [regsub -all {\W} $name _]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net \
      -buffer_name ${stem}_port -net_name ${stem}_port]
    set_dont_touch $buffer
    puts "port buffer: $name"
  }
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
