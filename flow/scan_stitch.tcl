# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its port,
# and mark a flop behind an odd number of inverters as falling-edge
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set port [port_of $net]
    if {$port ne ""} {
      return [expr {$inverted ? "$port falling" : $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "net [$net getName]"
    }
  }
  return "net [[$iterm getNet] getName]"
}

# Follow a data net back through buffers to the cell that drives it
proc data_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[port_of $net] ne ""} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "Net $name exists already."
  }
  return $net
}

# Collect the scan flops with their clock domains and places
set flops {}
array set domain {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain($inst) [clock_root [$inst findITerm CLK]]
  lappend flops $inst
}
if {[llength $flops] < $chains} {
  error "Only [llength $flops] scan flops for $chains chains."
}

# Mark the first stage of each synchronizer, which no chain may end on
array set first_stage {}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  if {[string match *first_stage* [$inst getName]] || $source eq "port"} {
    set first_stage($inst) 1
  } elseif {$source ne "none" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
    set first_stage($inst) 1
  }
}

# Order each domain in serpentine strips. Falling-edge domains go first, so
# that every chain ends on a rising-edge flop, and then the largest domain.
array set members {}
foreach inst $flops {
  lappend members($domain($inst)) $inst
}
set order {}
foreach name [array names members] {
  lappend order [list $name [llength $members($name)] [string match "* falling" $name]]
}
set ordered {}
foreach item [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $order]] {
  set keyed {}
  foreach inst $members([lindex $item 0]) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
}

# Cut the order into chains whose lengths differ by one flop at most
set total [llength $ordered]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set chain [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Move a synchronizer's first stage away from the end of the chain
  for {set i [expr {$length - 1}]} {$i >= 0 && [info exists first_stage([lindex $chain $i])]} {incr i -1} {}
  if {$i < 0} {
    error "Chain $k holds only synchronizer first stages."
  }
  if {$i != $length - 1} {
    set last [lindex $chain $i]
    set chain [concat [lreplace $chain $i $i] [list $last]]
  }

  # Feed the chain from its scan input
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set feed [$scan_in getNet]
  if {$feed eq "NULL"} {
    set feed [new_net $block "scan_in\[$k\]"]
    $scan_in connect $feed
  }

  set previous {}
  set chain_lockups 0
  foreach inst $chain {
    # Hold the shifted bit for half a cycle where the clock domain or edge
    # changes. A falling-edge flop followed by a rising-edge one already has
    # half a cycle, and a latch there would add a whole shift.
    set lockup 0
    if {$previous ne {} && $domain($previous) ne $domain($inst)} {
      set lockup [expr {![string match "* falling" $domain($previous)] || [string match "* falling" $domain($inst)]}]
    }
    if {$lockup} {
      set name "scan_lockup_${k}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [new_net $block "${name}_reset_b"]
      set latch_out [new_net $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      [$latch findITerm Q] connect $latch_out
      set feed $latch_out
      incr chain_lockups
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $feed
    set feed [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # Drive the scan output from the chain end, and drop its tie-off
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $feed
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [driver_of $old]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm A] ne "NULL" ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $input
  }

  incr lockups $chain_lockups
  set domains {}
  foreach inst $chain {
    if {[lsearch -exact $domains $domain($inst)] < 0} {
      lappend domains $domain($inst)
    }
  }
  puts $report "chain $k: scan_in\[$k\] -> scan_out\[$k\], $length flops, $chain_lockups lockup latches, clocks [join $domains {, }]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "Scan chain %d: %4d flops, %d lockup latches, clocks %s" $k $length $chain_lockups [join $domains {, }]]
}
close $report
global_connect
puts "Scan stitch: $total flops in $chains chains, $lockups lockup latches."
