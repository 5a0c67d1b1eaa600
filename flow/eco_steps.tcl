# ECO steps shared by the routed repairs

# Extract the wires and time them, as the stage report does
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc electrical_misses {} {
  return "[sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
 [sta::max_fanout_violation_count] fanout"
}

# Remember every cell with its master and placement status
proc remember_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}

# Place the new and resized cells around the fixed rest, reroute their nets
# and fill the rows again
proc place_and_route_changes {before drc_report} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $changed] new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }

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
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_placement
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
