# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set slew_aim $::env(SCAN_ENABLE_SLEW)
set sizes [lmap name $::env(SCAN_ENABLE_BUFFERS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Scan enable buffer $name is not in the library."
  }
  set master
}]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "The port scan_en has no net."
}
set port_net [$port getNet]

# Collect the buffers and inverters that placement hung on scan_en, and every
# pin that they reach with its polarity
set old_cells {}
set old_nets {}
set ends {}
set queue [list [list $port_net 0]]
while {$queue ne {}} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] || [$inst isDoNotTouch]} {
      lappend ends [list $iterm $inverted]
      continue
    }
    lappend old_cells $inst
    set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    if {[$output getNet] ne "NULL"} {
      lappend old_nets [$output getNet]
      lappend queue [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    }
  }
}
if {$ends eq {}} {
  error "scan_en reaches no pin."
}
# Give each logic pin that takes scan_en inverted an inverter of its own,
# which joins the tree as a sink. A scan enable pin must never take it
# inverted.
set inverter_master [$db findMaster sg13g2_inv_1]
set kept_ends {}
set inverters 0
foreach end $ends {
  lassign $end iterm inverted
  if {!$inverted} {
    lappend kept_ends $end
    continue
  }
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getMTerm] getName] in {SCE SE}} {
    error "$pin_name takes scan_en through an odd number of inverters."
  }
  set inverter [odb::dbInst_create $block $inverter_master "scan_en_inverter_$inverters"]
  set inverted_net [odb::dbNet_create $block "scan_en_inverted_$inverters"]
  lassign [$inst getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm Y] connect $inverted_net
  $iterm disconnect
  $iterm connect $inverted_net
  lappend kept_ends [list [$inverter findITerm A] 0]
  puts "Scan enable tree: $pin_name takes scan_en through its own inverter"
  incr inverters
}
set ends $kept_ends
puts "Scan enable tree: [llength $ends] pins, [llength $old_cells] buffers and inverters removed"

# Remove the old cells, keeping their places
foreach end $ends {
  [lindex $end 0] disconnect
}
set freed {}
foreach inst $old_cells {
  lappend freed [$inst getLocation]
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Hang every pin directly on the port net
set sinks {}
foreach end $ends {
  set iterm [lindex $end 0]
  $iterm connect $port_net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}

# Split sinks into clusters of at most fanout each, halving the group across
# its longer side until each half holds one cluster
proc split_sinks {sinks count fanout} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {3 - $axis}] $sinks]]
  set low [expr {$count / 2}]
  set high [expr {$count - $low}]
  set total [llength $sinks]
  set cut [expr {round(double($total) * $low / $count)}]
  set cut [expr {min(max($cut, $total - $high * $fanout), $low * $fanout)}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $low $fanout] \
            [split_sinks [lrange $sorted $cut end] $high $fanout]]
}

# The place nearest to a point
proc nearest {x y places} {
  set best {}
  set distance {}
  foreach place $places {
    set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance eq {} || $d < $distance} {
      set distance $d
      set best $place
    }
  }
  return $best
}

# Drive the given pins from a new buffer at a place, fed from a net
proc add_buffer {block master name loads input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "Scan enable tree: $name or its net exists already."
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $input
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Count the levels of clusters from the port down
set levels 1
for {set count [llength $sinks]} {$count > $fanout} {set count [expr {($count + $fanout - 1) / $fanout}]} {
  incr levels
}

# Build the tree from the scan flops up, one buffer per cluster. Each buffer
# takes the free place nearest to its cluster's centre, because buffers set
# on the flops crowded them and the clock tree built on that placement was
# 0.3 ns later. The top buffer stands beside the port on the south edge.
set tree_cells {}
for {set level $levels} {$level > 0} {incr level -1} {
  set count [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set next {}
  set index 0
  foreach cluster [split_sinks $sinks $count $fanout] {
    set loads [lmap sink $cluster {lindex $sink 0}]
    if {$level == 1} {
      set box [[lindex [$port getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    } else {
      set x [expr {[::tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
      set place [nearest $x $y $freed]
      if {$place ne {}} {
        set freed [lsearch -all -inline -not -exact $freed $place]
      } else {
        set place [nearest $x $y [lmap sink $cluster {[[lindex $sink 0] getInst] getLocation}]]
      }
      lassign $place x y
    }
    set inst [add_buffer $block [lindex $sizes 0] scan_en_tree_${level}_$index $loads $port_net $x $y]
    lappend tree_cells $inst
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  set sinks $next
}
if {[llength $sinks] != 1} {
  error "Scan enable tree: [llength $sinks] buffers are left at the top."
}
set root [lindex $tree_cells end]

# Join the new buffers to the supply nets
global_connect

# Size each buffer up until the slew at its loads meets the aim
estimate_parasitics -placement
for {set round 0} {$round < 2 * [llength $sizes]} {incr round} {
  set changed 0
  foreach inst $tree_cells {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set size [lsearch -exact $sizes [$inst getMaster]]
    if {$worst > $slew_aim && $size < [llength $sizes] - 1} {
      $inst swapMaster [lindex $sizes $size+1]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}

# Keep later repairs off the tree
$port_net setDoNotTouch 1
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

# Report the tree level by level from the port
set report [open $::env(REPORTS_DIR)/scan_enable_tree.txt w]
set start [get_property [get_ports scan_en] arrival_max]
set worst_slew 0.0
set worst_arrival 0.0
set worst_pin {}
set reached 0
set cells [list $root]
for {set level 1} {$cells ne {}} {incr level} {
  array unset used
  set most 0
  set next {}
  foreach inst $cells {
    incr used([[$inst getMaster] getName])
    set loads 0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr loads
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      set load [get_full_name [get_cells -of_objects $pin]]
      if {[string match scan_en_tree_* $load]} {
        lappend next [$block findInst $load]
        continue
      }
      incr reached
      if {[get_property $pin arrival_max] > $worst_arrival} {
        set worst_arrival [get_property $pin arrival_max]
        set worst_pin [get_full_name $pin]
      }
    }
    if {$loads > $fanout} {
      error "Scan enable tree: [$inst getName] drives $loads pins, over the fanout of $fanout."
    }
    set most [expr {max($most, $loads)}]
  }
  set line [format "level %d: %3d buffers, up to %d loads each, %s" $level [llength $cells] $most \
    [join [lmap name [lsort [array names used]] {format "%s %d" $name $used($name)}] ", "]]
  puts $report $line
  puts "Scan enable tree $line"
  set cells $next
}
if {$reached != [llength $ends]} {
  error "Scan enable tree: the tree reaches $reached of [llength $ends] pins."
}
set summary [format "%d buffers in %d levels to %d pins, slew up to %.3f ns, latest %.3f ns after the port at %s" \
  [llength $tree_cells] [expr {$level - 1}] $reached $worst_slew [expr {$worst_arrival - $start}] $worst_pin]
puts $report $summary
close $report
puts "Scan enable tree: $summary"
