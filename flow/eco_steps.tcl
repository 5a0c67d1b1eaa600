# ECO steps shared by the routed repairs

source [file join [file dirname [info script]] cut_resistance.tcl]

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

# Split a clock leaf whose far registers see more slew than the limit: move
# them to a copy of the leaf's buffer placed among them, on the same input
# net, so that they stay at the same depth of the tree. The copy and its net
# take different names, because a netlist cannot hold a cell and a wire of
# one name. Macros and clock
# gates are left out, because the macro clock lead places them high in the
# tree.
proc split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [$iterm getNet]
    dict lappend leaves [$net getName] $iterm
  }

  set count 0
  dict for {name far} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $far] == [llength [$net getITerms]] - 1} {
      puts "eco: clock net $name has no near loads to keep, left as it is"
      continue
    }

    # Place the copy at the centre of the far registers
    set x 0
    set y 0
    foreach iterm $far {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_split]
    $output setSigType CLOCK
    foreach iterm [$driver getITerms] {
      set term [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $term connect $output
      } elseif {[$iterm getNet] ne "NULL"} {
        $term connect [$iterm getNet]
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: clock net $name split, [llength $far] registers to ${name}_split, driven by ${name}_buffer"
    incr count
  }
  return $count
}

# Buffer each macro input other than a clock whose slew is over the limit,
# with a buffer beside the pin outside the macro's halo. The long wire then
# ends at a standard cell, whose slew limit is wider than the macro's.
proc buffer_macro_inputs {limit buffer distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set clocks [lmap pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {get_full_name $pin}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] in $clocks || [get_property $pin slew_max] <= $limit} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {$net eq ""} {
        continue
      }

      # Place the buffer across the nearer horizontal edge from the pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] / double($dbu) - $distance}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + $distance}]
      }
      set slew [get_property $pin slew_max]
      insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell $buffer \
        -location [list [expr {$x / double($dbu)}] $y] -buffer_name macro_input -net_name macro_input
      puts [format "eco: %s at %.3f ns, buffered" [get_full_name $pin] $slew]
      incr count
    }
  }
  return $count
}
