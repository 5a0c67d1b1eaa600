# Grid vias and supply taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set taps $::env(SUPPLY_TAPS)
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu)}]

# Remove the rail via stacks under a TopMetal1 strap that straddles a
# macro's side. There each stack lands beside the via array of the macro's
# Metal5 strap, and the two break the cut and Metal5 spacing rules. Every
# such rail still reaches the next straps along its row.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  set straps {}
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
        lappend shapes $wire
      } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps $wire
      }
    }
  }

  # Find the part of each such strap that lies beside the macro
  set beside {}
  foreach strap $straps {
    foreach macro $macros {
      if {[$strap xMin] < [$macro xMin] && [$macro xMin] < [$strap xMax]} {
        lappend beside [list [$strap xMin] [$macro yMin] [$macro xMin] [$macro yMax]]
      }
      if {[$strap xMin] < [$macro xMax] && [$macro xMax] < [$strap xMax]} {
        lappend beside [list [$macro xMax] [$macro yMin] [$strap xMax] [$macro yMax]]
      }
    }
  }

  set removed 0
  foreach wire $shapes {
    foreach box $beside {
      lassign $box left bottom right top
      if {[$wire xMin] >= $left && [$wire xMax] <= $right && [$wire yMin] >= $bottom && [$wire yMax] <= $top} {
        odb::dbSBox_destroy $wire
        incr removed
        break
      }
    }
  }
  puts "Removed $removed $net_name via shapes beside [llength $beside] macro sides"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Collect the net's TopMetal1 straps that reach the die edge
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$wire yMin] <= [$die yMin] && [$wire yMax] >= [$die yMax]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  if {[llength $straps] < $taps} {
    error "Only [llength $straps] $net_name straps reach the north and south edges."
  }

  # Take the strap nearest to each of the evenly spaced tap positions
  set chosen {}
  for {set i 0} {$i < $taps} {incr i} {
    set target [expr {[$die xMin] + (2 * $i + 1) * [$die dx] / (2.0 * $taps)}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    lappend chosen [lrange $best 1 2]
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  # Drop the pins that the grid put on every strap end
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # Put a pin on both ends of each chosen strap
  foreach strap $chosen {
    lassign $strap x1 x2
    foreach {y1 y2} [list [$die yMin] [expr {[$die yMin] + $pin_length}] \
                          [expr {[$die yMax] - $pin_length}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
    puts [format "Supply tap %s at x %.2f um, north and south" $net_name [expr {($x1 + $x2) / 2.0 / $dbu}]]
  }
}
