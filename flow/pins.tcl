# Pin sides

source $::env(MACRO_PLAN)

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Pixels enter band A from the west
lassign $band_a low high
set_io_pin_constraint -pin_names [port_names {pix_*}] -region left:$low-$high

# Dot records leave band B to the east
lassign $band_b low high
set_io_pin_constraint -pin_names [port_names {dot_*}] -region right:$low-$high

# Host, test and clock ports below the control corner
lassign $control_corner low high
set south [port_names {apb_* tap_* scan_* test_mode clk rst_n pclk presetn tck trst_n}]
set_io_pin_constraint -pin_names $south -region bottom:$low-$high

# Check that every signal port has a side
set sided [concat [port_names {pix_*}] [port_names {dot_*}] $south]
set unsided {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $sided [$bterm getName]] < 0} {
    lappend unsided [$bterm getName]
  }
}
if {[llength $unsided] > 0} {
  error "No pin side for [lsort $unsided]."
}
puts "Pin sides set for [llength $sided] ports."
