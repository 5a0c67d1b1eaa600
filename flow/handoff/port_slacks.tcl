# Port slacks of a netlist in one mode and corner

set corner $::env(HANDOFF_CORNER)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read the mode without reference pins, so that the block and its model see
# the same port delays. The model has no registers to refer to.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}

proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    if {![llength $worst] || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set out [open $::env(HANDOFF_OUT) w]

# Write the worst setup and hold slack from each input and to each output. A
# port bounded only by set_max_delay has no clock at its end of the path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  set ends {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set end [worst_end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]]
    } else {
      set end [worst_end [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]]
    }
    if {[llength $end]} {
      set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      set kind [expr {[llength $clock] ? "clocked" : "unclocked"}]
      puts $out [join [list port $port $direction $side [format %.4f [get_property $end slack]] $kind \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    } else {
      puts $out [join [list port $port $direction $side - - - -] \t]
    }
  }
}

close $out
puts "port_slacks: [file tail $::env(HANDOFF_OUT)] written"
