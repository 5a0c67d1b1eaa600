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

proc electrical_misses {} {
  return "[sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
 [sta::max_fanout_violation_count] fanout"
}

# Extract the wires and time them, as the stage report does
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

extract $out/before.spef
puts "eco: extracted, before repair: [electrical_misses]"

# Remember every cell with its master and placement status
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin $margin
source [file join [file dirname [info script]] port_buffers.tcl]

# Legalize only the new and resized cells around the fixed rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $before($name) 1]
  }
}

# Reroute the nets of those cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $out/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extract the final wires once more and write the stage
extract $out/after.spef
puts "eco: extracted, after repair: [electrical_misses]"
write_db $out/$top.odb
write_sdc -no_timestamp $out/$top.sdc
