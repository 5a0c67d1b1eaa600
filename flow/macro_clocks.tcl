# Macro clocks ahead of the registers

source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set lead $::env(MACRO_CLOCK_LEAD)
set corner [lindex $::env(CORNERS) 0]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# Return the instance that drives a net in the database
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net on the one signal input of an instance
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Remove the tree cells between each macro gate and its macro. The tree
# builder delays the gated branch to balance it, which only holds back the
# macro clock that is wanted early here.
foreach {macro_pin gate_pin} [macro_clock_gates] {
  set gate [$block findInst [get_full_name [get_cells -of_objects $gate_pin]]]
  set macro_net [$block findNet [get_full_name [get_nets -of_objects $macro_pin]]]
  set gate_net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate_net [$iterm getNet]
    }
  }
  if {$macro_net eq $gate_net} {
    continue
  }
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  set net $macro_net
  while {$net ne $gate_net} {
    set driver [net_driver $net]
    set next [input_net $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
estimate_parasitics -placement

# Move or delay each gate until its macro leads the registers by the aim,
# within the tolerance. A gate that leads too little is hung on the first net
# of its own path to the clock root whose driver comes early enough, and one
# that leads too much gets a buffer in front. Three gates to a net at most keep
# the long wires off any one trunk, and a net at the fanout limit takes no
# more loads.
set taken [dict create]
for {set round 1} {$round <= $::env(MACRO_CLOCK_ROUNDS)} {incr round} {
  array unset mean
  set changed 0
  foreach {macro_pin gate_pin} [macro_clock_gates] {
    set macro [lindex [split [get_full_name [get_cells -of_objects $macro_pin]] .] 0]
    set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
    if {![info exists mean($clock)]} {
      set mean($clock) [register_mean $clock $corner]
    }
    set excess [expr {$mean($clock) - [clock_arrival $clock $macro_pin $corner] - $lead}]
    if {abs($excess) <= $::env(MACRO_CLOCK_TOLERANCE)} {
      continue
    }
    set gate [$block findInst [get_full_name [get_cells -of_objects $gate_pin]]]

    # Delay a gate that leads too far
    if {$excess > 0} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $gate_pin \
        -buffer_name ${macro}_clock_delay -net_name ${macro}_clock_delay
      puts [format "macro clock: %s leads %.3f ns too far, one buffer added" $macro $excess]
      incr changed
      continue
    }

    # Walk up the gate's path to the root
    set target [expr {[clock_arrival $clock $gate_pin $corner] + $excess}]
    set current [get_full_name [get_nets -of_objects $gate_pin]]
    set best ""
    set pin $gate_pin
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set name [get_full_name $net]
      set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
      set arrival [clock_arrival $clock $driver $corner]
      if {$arrival ne "" && $name ne $current && $loads < $fanout_limit
          && (![dict exists $taken $name] || [dict get $taken $name] < 3)} {
        set best $name
        set best_arrival $arrival
        if {$arrival <= $target} {
          break
        }
      }
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set pin $inputs
    }
    if {$best eq ""} {
      puts [format "macro clock: %s leads %.3f ns too little, and no earlier net is free" $macro [expr {-$excess}]]
      continue
    }

    # Hang the gate on the earlier net
    dict incr taken $best
    set iterm [$gate findITerm [get_name $gate_pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts [format "macro clock: %s leads %.3f ns too little, moved from %s to %s" $macro [expr {-$excess}] $current $best]
    incr changed

    # Remove the cells that drive nothing now
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set driver [net_driver $old_net]
      set next [input_net $driver]
      dict set taken [$old_net getName] 3
      puts "macro clock: removed [$driver getName], which drove nothing"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next
    }
  }
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}
