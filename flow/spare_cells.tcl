# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
set min_piece [expr {round(20.0 * $dbu)}]

# One cluster, west to east. The tie cells come last and each drives at most
# eight inputs, the Liberty's fanout limit.
set cluster_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_sdfrbpq_1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Read a setting of the grade, empty where it is not set
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

# A cluster that holds a flop also takes the lockup latch that SPARE_LATCH
# names. Its reset is tied high by a tie cell of its own, as in the scan
# chains, so that a fix only connects its data and gate.
set latch_master NULL
set high_master [$db findMaster sg13g2_tiehi]
if {[setting SPARE_LATCH] ne {}} {
  set latch_master [$db findMaster [setting SPARE_LATCH]]
  if {$latch_master eq "NULL"} {
    error "No master [setting SPARE_LATCH] for the spare latch."
  }
}

# Inputs tied low: every signal input but the latch's reset
proc tied_low {mterm latch_master} {
  if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
    return 0
  }
  return [expr {[$mterm getMaster] ne $latch_master || [$mterm getName] ne "RESET_B"}]
}

# Size each kind of cluster: its width, its tie-low cells and its latch
set kinds [list $cluster_masters]
if {[setting SPARE_TARGET_CLUSTER] ne {}} {
  lappend kinds [setting SPARE_TARGET_CLUSTER]
}
foreach names $kinds {
  set masters {}
  set latch {}
  foreach name $names {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "No master $name for the spare cells."
    }
    lappend masters $master
    if {[$master findMTerm CLK] ne "NULL" && $latch_master ne "NULL"} {
      set latch $latch_master
    }
  }
  set width 0
  set inputs 0
  foreach master [concat $masters $latch] {
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      incr inputs [tied_low $mterm $latch_master]
    }
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  incr width [expr {$ties * [$tie_master getWidth]}]
  if {$latch ne {}} {
    incr width [$high_master getWidth]
  }
  set plan($names) [list $width $ties $latch]
}

# Blockages over the spare outputs on the layers of SPARE_BLOCKAGE_LAYERS,
# the lowest first
set blockage_layers {}
if {[setting SPARE_BLOCKAGE_LAYERS] ne {}} {
  foreach name [setting SPARE_BLOCKAGE_LAYERS] {
    set layer [[$db getTech] findLayer $name]
    if {$layer eq "NULL"} {
      error "No layer $name for the spare blockages."
    }
    lappend blockage_layers $layer
  }
  set wire_width [[lindex $blockage_layers 0] getWidth]
}

# Find the row piece under a point that holds a whole cluster, nearest first.
# A cluster keeps clear of those in the taken list, and may abut one of them
# on either side.
proc cluster_origin {block x y width {taken {}}} {
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set lefts [list [expr {$x - $width / 2}]]
    foreach other $taken {
      lassign $other x0 x1 y0
      if {$y0 == [$box yMin]} {
        lappend lefts $x1 [expr {$x0 - $width}]
      }
    }
    foreach left $lefts {
      set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
      set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
      set clear 1
      foreach other $taken {
        lassign $other x0 x1 y0
        if {$y0 == [$box yMin] && $left < $x1 && $left + $width > $x0} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs([$box yMin] - $y) + abs($left + $width / 2 - $x)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $left [$box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The grid goes in with the floorplan. When the script runs again before
# detailed placement, the grid stands already, and it adds one cluster at the
# median place of each group of ports in SPARE_PORT_TARGETS and of cells in
# SPARE_LOGIC_TARGETS, which are placed by then.
set requests {}
set taken {}
set count 0
set grid_pass [expr {[$block findInst spare_0_0] eq "NULL"}]
if {$grid_pass} {
  # Cut the core into horizontal slabs at every macro edge, and keep the free
  # pieces of each slab: the two logic bands, the linker channel, the control
  # corner and the ends of the north macro row
  set core [$block getCoreArea]
  set macros {}
  set edges [list [$core yMin] [$core yMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend edges [$box yMin] [$box yMax]
  }
  set edges [lsort -integer -unique $edges]

  set regions {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set bottom [lindex $edges $i]
    set top [lindex $edges [expr {$i + 1}]]
    if {$top - $bottom < $min_piece} {
      continue
    }
    set blocked {}
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        lappend blocked [list $x0 $x1]
      }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      if {$x0 - $x >= $min_piece} {
        lappend regions [list $x $bottom $x0 $top]
      }
      set x [expr {max($x, $x1)}]
    }
    if {[$core xMax] - $x >= $min_piece} {
      lappend regions [list $x $bottom [$core xMax] $top]
    }
  }

  # Ask for a cluster at the centre of each cell of a grid no larger than the
  # pitch over each region
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set reach [expr {(($x1 - $x0) / $columns + ($y1 - $y0) / $rows) / 2.0 / $dbu}]
    puts [format "Spare region %.2f %.2f %.2f %.2f um: %d x %d clusters, every point within %.0f um" \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      $columns $rows $reach]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
        lappend requests [list $x $y $cluster_masters {}]
      }
    }
  }
} else {
  # Keep clear of the grid, and number on from its last cluster
  set spans {}
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      dict lappend spans $cluster [$box xMin] [$box xMax]
      dict set bottoms $cluster [$box yMin]
    }
  }
  dict for {cluster edges} $spans {
    lappend taken [list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges] [dict get $bottoms $cluster]]
    set count [expr {max($count, $cluster + 1)}]
  }

  # Collect the places of each group of ports and cells
  set groups {}
  foreach pattern [setting SPARE_PORT_TARGETS] {
    set places {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "Port [$bterm getName] has no place yet, so no spare cluster can stand at $pattern."
      }
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend groups "ports $pattern" $places
  }
  foreach pattern [setting SPARE_LOGIC_TARGETS] {
    set places {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      if {![$inst isPlaced]} {
        error "Cell [$inst getName] has no place yet, so no spare cluster can stand at $pattern."
      }
      set box [$inst getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend groups "cells $pattern" $places
  }

  # Ask for a cluster at the median place of each group
  foreach {label places} $groups {
    if {$places eq {}} {
      error "No $label for a spare cluster to stand at."
    }
    set xs [lsort -integer [lmap place $places {lindex $place 0}]]
    set ys [lsort -integer [lmap place $places {lindex $place 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    lappend requests [list $x $y [setting SPARE_TARGET_CLUSTER] "[llength $places] $label"]
  }
}

# Place the clusters, fixed, so that placement keeps them where they are
set areas {}
set blockages 0
foreach request $requests {
  lassign $request x y names label
  lassign $plan($names) width ties latch
  if {$label eq {}} {
    set origin [cluster_origin $block $x $y $width]
  } else {
    set origin [cluster_origin $block $x $y $width $taken]
  }
  if {$origin eq {}} {
    error "No row holds a spare cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])."
  }
  lassign $origin left bottom orient
  lappend taken [list $left [expr {$left + $width}] $bottom]

  # Tie every input low, the flop's clock and reset among them
  set tie_nets {}
  for {set k 0} {$k < $ties} {incr k} {
    set tie [odb::dbInst_create $block $tie_master "spare_${count}_tie_$k"]
    set net [odb::dbNet_create $block "spare_${count}_low_$k"]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $tie
  }
  set members {}
  set index 0
  foreach name $names {
    set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${count}_$index"]
    lappend members $inst
    incr index
  }

  # Add the latch, its reset on a tie-high net
  set highs {}
  if {$latch ne {}} {
    set lockup [odb::dbInst_create $block $latch "spare_${count}_lockup"]
    set high [odb::dbInst_create $block $high_master "spare_${count}_tie_high"]
    set high_net [odb::dbNet_create $block "spare_${count}_high"]
    [$high findITerm L_HI] connect $high_net
    [$lockup findITerm RESET_B] connect $high_net
    lappend members $lockup
    lappend highs $high
  }
  set pin 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[tied_low [$iterm getMTerm] $latch_master]} {
        set tie [lindex $tie_nets [expr {$pin / $tie_fanout}]]
        $iterm connect [[$tie findITerm L_LO] getNet]
        incr pin
      }
    }
  }

  # Abut the cells along the row and fix them
  set x_cell $left
  set area 0.0
  foreach inst [concat $members $tie_nets $highs] {
    $inst setOrient $orient
    $inst setLocation $x_cell $bottom
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set x_cell [expr {$x_cell + [$master getWidth]}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  lappend areas $area

  # Block the wiring over one shape of each output pin: the one farthest from
  # the cell's inputs that is at least a wire wide, and of those a micron or
  # more away, the smallest. Blocking every shape took the input access and
  # the tie nets' tracks along the row.
  if {$blockage_layers ne {}} {
    foreach inst $members {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs {*}[lmap geometry [$iterm getGeometries] {lindex $geometry 1}]
        }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set best {}
        set best_gap -1
        foreach geometry [$iterm getGeometries] {
          set box [lindex $geometry 1]
          if {min([$box dx], [$box dy]) < $wire_width} {
            continue
          }
          set gap $dbu
          foreach input $inputs {
            set dx [expr {max(0, [$box xMin] - [$input xMax], [$input xMin] - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - [$input yMax], [$input yMin] - [$box yMax])}]
            set gap [expr {min($gap, hypot($dx, $dy))}]
          }
          if {$gap > $best_gap || ($gap == $best_gap && [$box area] < [$best area])} {
            set best $box
            set best_gap $gap
          }
        }
        if {$best eq {}} {
          error "No shape of [$inst getName]/[[$iterm getMTerm] getName] is wide enough for a via."
        }
        foreach layer $blockage_layers {
          odb::dbObstruction_create $block $layer [$best xMin] [$best yMin] [$best xMax] [$best yMax]
          incr blockages
        }
      }
    }
  }

  if {$label ne {}} {
    puts [format "Spare cluster %d at %s: (%.2f, %.2f) um, their median (%.2f, %.2f) um" \
      $count $label [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  incr count
}

# Report the clusters placed now, and with the grade's settings the share of
# the standard-cell area that all spare cells take
set area [tcl::mathop::+ 0.0 {*}$areas]
if {$grid_pass} {
  lassign $plan($cluster_masters) width ties latch
  puts [format "Spare cells: %d clusters of %d cells, %.2f um wide, %.0f um2 in %d regions." \
    [llength $requests] [expr {[llength $cluster_masters] + $ties + ($latch ne {} ? 2 : 0)}] \
    [expr {double($width) / $dbu}] $area [llength $regions]]
}
if {$latch_master ne "NULL" || [setting SPARE_TARGET_CLUSTER] ne {} || $blockage_layers ne {}} {
  set spare_cells 0
  set spare_area 0.0
  set standard 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set standard [expr {$standard + $cell_area}]
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $cell_area}]
    }
  }
  puts [format "Spare cells: %d clusters, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells, %d blockages added now." \
    $count $spare_cells $spare_area [expr {100.0 * $spare_area / $standard}] $standard $blockages]
}
global_connect
