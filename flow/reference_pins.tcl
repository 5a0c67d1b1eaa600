# Pins of the reference layout

# Read every signal pin of the reference DEF: layer, shape and place. The
# grade drops into the chip floorplan of release 1.2, so its pins are taken
# as they are instead of placed for its own netlist.
set stream [open $::env(GRADE_PINS_DEF)]
set text [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
  error "grade_pins: no units in $::env(GRADE_PINS_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "grade_pins: no PINS section in $::env(GRADE_PINS_DEF)"
}

# Place each signal pin at its reference shape, fixed so that the pin placer keeps it
set placed 0
set reference {}
regsub -all {\n\s*- } $section "\x01- " entries
foreach entry [lrange [split $entries "\x01"] 1 end] {
  if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
    continue
  }
  set number {(-?\d+)}
  set pattern "^- (\\S+) .*\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\\s+\\+ (?:PLACED|FIXED) \\( $number $number \\) N"
  if {![regexp $pattern [string trim $entry] -> name layer x0 y0 x1 y1 x y]} {
    error "grade_pins: cannot read the pin entry [string range [string trim $entry] 0 80]"
  }
  set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $units}]
  set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $units}]
  set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size $size
  lappend reference $name
  incr placed
}

# Check that every signal port of the netlist has a reference pin
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $reference} {
    error "grade_pins: port [$bterm getName] has no pin in $::env(GRADE_PINS_DEF)"
  }
}
puts "grade_pins: $placed pins from $::env(GRADE_PINS_DEF)"
