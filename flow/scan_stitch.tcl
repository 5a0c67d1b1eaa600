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
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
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

# The second stage of each synchronizer: a flop of the same clock whose data
# comes straight from the first stage
array set second_stage {}
array set is_second {}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source in {port none} || ![info exists first_stage($source)]} {
    continue
  }
  if {[info exists second_stage($source)] || $domain($source) ne $domain($inst)} {
    continue
  }
  set second_stage($source) $inst
  set is_second($inst) 1
}

# Order each domain in serpentine strips. Falling-edge domains go first, so
# that every chain ends on a rising-edge flop, and then the largest domain.
# Each first stage is followed by its second stage, so that its output feeds
# no other cell in shift, and no domain ends on a first stage.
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
  set sequence {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $entry 0]
    if {[info exists is_second($inst)]} {
      continue
    }
    lappend sequence $inst
    for {set depth 0} {[info exists second_stage($inst)] && $depth < 8} {incr depth} {
      set inst $second_stage($inst)
      lappend sequence $inst
    }
  }
  for {set i [expr {[llength $sequence] - 1}]} {$i >= 0 && [info exists first_stage([lindex $sequence $i])]} {incr i -1} {}
  if {$i < 0} {
    error "Clock [lindex $item 0] holds only synchronizer first stages."
  }
  if {$i != [llength $sequence] - 1} {
    set last [lindex $sequence $i]
    set sequence [concat [lreplace $sequence $i $i] [list $last]]
  }
  lappend ordered {*}$sequence
}
if {[llength $ordered] != [llength $flops]} {
  error "The chain order holds [llength $ordered] of [llength $flops] scan flops."
}

# Group the order into units that no chain may split: a first stage with the
# flops that follow it, up to one that is no first stage
set units {}
set unit {}
foreach inst $ordered {
  lappend unit $inst
  if {![info exists first_stage($inst)]} {
    lappend units $unit
    set unit {}
  }
}
if {$unit ne {}} {
  error "The chain order ends on a synchronizer first stage."
}

# Cut the units into chains whose lengths differ by one flop at most. Where a
# unit does not fit in what is left of a chain, the next single flop fills it.
set total [llength $ordered]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set chain {}
  while {[llength $chain] < $length} {
    if {$units eq {}} {
      error "Chain $k runs out of flops."
    }
    set unit [lindex $units 0]
    if {[llength $chain] + [llength $unit] <= $length} {
      lappend chain {*}$unit
      set units [lrange $units 1 end]
      continue
    }
    for {set j 1} {$j < [llength $units] && [llength [lindex $units $j]] != 1} {incr j} {}
    if {$j >= [llength $units]} {
      error "Chain $k cannot end on a flop outside a synchronizer."
    }
    lappend chain {*}[lindex $units $j]
    set units [lreplace $units $j $j]
  }
  if {[info exists first_stage([lindex $chain end])]} {
    error "Chain $k ends on a synchronizer first stage."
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
    # changes. From a falling-edge flop to a rising-edge one the latch also
    # keeps the falling-edge flop's capture, which the first falling edge of
    # the unload would otherwise overwrite before the next flop takes it.
    set lockup [expr {$previous ne {} && $domain($previous) ne $domain($inst)}]
    if {$lockup && [info exists first_stage($previous)]} {
      error "Chain $k changes clock right after the synchronizer first stage [$previous getName]."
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
