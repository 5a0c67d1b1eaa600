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

set cluster_width 0
set cluster_inputs 0
foreach name $cluster_masters {
  set master [$db findMaster $name]
  incr cluster_width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr cluster_inputs
    }
  }
}
set ties [expr {($cluster_inputs + $tie_fanout - 1) / $tie_fanout}]
incr cluster_width [expr {$ties * [$tie_master getWidth]}]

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

# Find the row piece under a point that holds a whole cluster, nearest first
proc cluster_origin {block x y width} {
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    set distance [expr {abs([$box yMin] - $y) + abs($left + $width / 2 - $x)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $left [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# Place the clusters at the centres of a grid of cells no larger than the
# pitch over each region, fixed, so that placement keeps them where they are
set count 0
set area 0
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
      set origin [cluster_origin $block $x $y $cluster_width]
      if {$origin eq {}} {
        error "No row holds a spare cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])."
      }
      lassign $origin left bottom orient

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
      foreach name $cluster_masters {
        set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${count}_$index"]
        lappend members $inst
        incr index
      }
      set pin 0
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            set tie [lindex $tie_nets [expr {$pin / $tie_fanout}]]
            $iterm connect [[$tie findITerm L_LO] getNet]
            incr pin
          }
        }
      }

      # Abut the cells along the row and fix them
      set x_cell $left
      foreach inst [concat $members $tie_nets] {
        $inst setOrient $orient
        $inst setLocation $x_cell $bottom
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set master [$inst getMaster]
        set x_cell [expr {$x_cell + [$master getWidth]}]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      }
      incr count
    }
  }
}
global_connect
puts [format "Spare cells: %d clusters of %d cells, %.2f um wide, %.0f um2 in %d regions." \
  $count [expr {[llength $cluster_masters] + $ties}] [expr {double($cluster_width) / $dbu}] $area [llength $regions]]
