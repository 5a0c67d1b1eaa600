# Clock trees balanced for the test modes

source [file join [file dirname [info script]] clock_arrival.tcl]

# Balance at the fast corner, where hold is tightest. The caller names the
# wires to time by in balance_wires.
set corner [lindex $::env(CORNERS) end]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# Remove the balance buffer that the clock port drives, and return 1
proc remove_balance_buffer {port_net name} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name $port_net]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ${name}_balance* [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set chain_net [$term getNet]
      }
    }
    set loads {}
    foreach term [$chain_net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $chain_net
    return 1
  }
  return 0
}

# Find the clock with the most registers
set main ""
foreach clock [all_clocks] {
  set count [llength [register_clock_pins [get_name $clock]]]
  if {$main eq "" || $count > $most} {
    set main [get_name $clock]
    set most $count
  }
}
set main_mean [register_mean $main $corner]

# Add or remove buffers at the root of every other tree until its registers
# see the clock within the tolerance of the main clock's mean, or within half
# the delay of one buffer. The tester drives clk, pclk and tck from one source
# in the test modes, where the crossings between them are timed for hold.
# Port budgets in func count from each clock's own mean, so the delay costs
# nothing there.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq $main} {
    continue
  }
  set root [get_nets -of_objects [get_property $clock sources]]
  set changes 0
  set step 0.0
  set tree_mean [register_mean $name $corner]
  while {$changes < 40} {
    set gap [expr {$main_mean - $tree_mean}]
    if {abs($gap) <= $tolerance || abs($gap) <= $step / 2} {
      break
    }
    if {$gap > 0} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net $root \
        -buffer_name ${name}_balance -net_name ${name}_balance
    } elseif {![remove_balance_buffer $root $name]} {
      break
    }
    estimate_parasitics {*}$balance_wires
    incr changes
    set later [register_mean $name $corner]
    set step [expr {abs($later - $tree_mean)}]
    set tree_mean $later
  }
  puts [format "clock balance: %s with %d changes, mean %.3f ns against %.3f ns of %s at %s" \
    $name $changes $tree_mean $main_mean $main $corner]
}
