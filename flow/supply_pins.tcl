# Supply taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set taps $::env(SUPPLY_TAPS)
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu)}]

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
