# Clock arrival helpers

# Return the arrival of the clock's rising edge at a pin, midway between early
# and late, or nothing where the pin sees only the inverted edge
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set number {(-?[0-9][0-9.]*)}
  if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Return the clock pins of the registers on a clock, macros left out
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the clock arrivals at the registers of a clock
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [register_clock_pins $clock] {
    set arrival [clock_arrival $clock $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Return the mean clock arrival at the registers of a clock
proc register_mean {clock corner} {
  set arrivals [register_arrivals $clock $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return each macro's first clock pin and the clock pin of the gate that
# drives it, through any tree cells between them, in the order of the names
proc macro_clock_gates {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  set pairs {}
  foreach name [lsort $names] {
    set macro_pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"] 0]
    set pin $macro_pin
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set pin $inputs
    }
    set gate_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock"]
    lappend pairs $macro_pin $gate_pin
  }
  return $pairs
}
