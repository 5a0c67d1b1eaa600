# Pins of the reference layout

# Read every signal pin of the reference DEF: layer, shape and place. A grade
# drops into the chip floorplan of release 1.2, so its pins are taken as they
# are instead of placed for its own netlist. A release on another outline
# keeps each pin's side and its order along the side.
set reference_def $::env(REFERENCE_PINS_DEF)
set stream [open $reference_def]
set text [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
  error "reference_pins: no units in $reference_def"
}
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_x0 die_y0 die_x1 die_y1]} {
  error "reference_pins: no DIEAREA in $reference_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "reference_pins: no PINS section in $reference_def"
}

# Scale of each side, from the reference outline to this one
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {($die_x1 - $die_x0) / double($units)}]
set height [expr {($die_y1 - $die_y0) / double($units)}]
set new_width [expr {[$die dx] / double($dbu)}]
set new_height [expr {[$die dy] / double($dbu)}]
set same_outline [expr {abs($new_width - $width) < 1e-3 && abs($new_height - $height) < 1e-3}]

# Move a coordinate along a side to the nearest routing track of its layer
proc nearest_track {layer_name coordinate axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Place each signal pin, fixed so that the pin placer keeps it
set placed 0
set reference {}
set along {}
regsub -all {\n\s*- } $section "\x01- " entries
foreach entry [lrange [split $entries "\x01"] 1 end] {
  if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
    continue
  }
  set number {(-?\d+)}
  set pattern "^- (\\S+) .*\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\\s+\\+ (?:PLACED|FIXED) \\( $number $number \\) N"
  if {![regexp $pattern [string trim $entry] -> name layer x0 y0 x1 y1 x y]} {
    error "reference_pins: cannot read the pin entry [string range [string trim $entry] 0 80]"
  }
  set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $units}]
  set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $units}]
  set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]

  # Keep the distance to its own edge and scale the place along it
  if {!$same_outline} {
    set distances [dict create west $centre_x east [expr {$width - $centre_x}] \
                     south $centre_y north [expr {$height - $centre_y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch $side {
      west  { set centre_y [nearest_track $layer [expr {$centre_y * $new_height / $height}] y] }
      east  { set centre_x [expr {$new_width - ($width - $centre_x)}]
              set centre_y [nearest_track $layer [expr {$centre_y * $new_height / $height}] y] }
      south { set centre_x [nearest_track $layer [expr {$centre_x * $new_width / $width}] x] }
      north { set centre_y [expr {$new_height - ($height - $centre_y)}]
              set centre_x [nearest_track $layer [expr {$centre_x * $new_width / $width}] x] }
    }
    set position [expr {$side in {west east} ? $centre_y : $centre_x}]
    set old_position [expr {$side in {west east} ? ($y + ($y0 + $y1) / 2.0) / $units : ($x + ($x0 + $x1) / 2.0) / $units}]
    lappend along [list $side $layer $old_position $position $name]
  }
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size $size
  lappend reference $name
  incr placed
}

# Check that the mapping kept each side's order and put no two pins on one track
foreach side {west east south north} {
  set pins [lsort -real -index 2 [lsearch -all -inline -index 0 $along $side]]
  set last {}
  foreach pin $pins {
    lassign $pin - layer - position name
    if {$last ne ""} {
      lassign $last last_layer last_position last_name
      if {$position < $last_position - 1e-6 || ($layer eq $last_layer && abs($position - $last_position) < 1e-6)} {
        error "reference_pins: $name and $last_name on the $side edge lose their order or share a track"
      }
    }
    set last [list $layer $position $name]
  }
}

# Check that every signal port of the netlist has a reference pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $reference} {
    error "reference_pins: port [$bterm getName] has no pin in $reference_def"
  }
}
if {$same_outline} {
  puts "reference_pins: $placed pins from $reference_def"
} else {
  puts [format "reference_pins: %d pins from %s, sides scaled by %.5f in x and %.5f in y" \
          $placed $reference_def [expr {$new_width / $width}] [expr {$new_height / $height}]]
}
