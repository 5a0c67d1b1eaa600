# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

set stage $::env(REPORT_STAGE)
set out $::env(REPORT_DIR)
set top $::env(DESIGN_NAME)
load_design $top.odb $top.sdc
source [file join [file dirname [info script]] cut_resistance.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the layout for other tools, before any extraction
write_def $out/$top.def
if {$stage in {route eco}} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$top.v
} else {
  write_verilog $out/$top.v
}

# Sum cell, hold buffer and macro area over the core
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $inst_area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $inst_area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Estimate or extract the wires of the stage
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  route - eco {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$top.spef
    read_spef $out/$top.spef
  }
}

# Time setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/timing_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $out/timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %d" "standard cells" $cells]
puts $summary [format "%-22s %.0f um2" "cell area" $cell_area]
puts $summary [format "%-22s %.0f um2" "macro area" $macro_area]
puts $summary [format "%-22s %.0f um2" "core area" $core_area]
puts $summary [format "%-22s %.1f %%" utilization $utilization]
puts $summary [format "%-22s %.3f ns" "setup WNS, slow" [worst_slack -max -corner slow]]
puts $summary [format "%-22s %.3f ns" "setup TNS, slow" [total_negative_slack -max -corner slow]]
# Compare with the core that 56% asks for, with the growth that the clock
# trees and repairs gave the first routed layout of the frozen RTL
if {$stage eq "floorplan"} {
  set target_core [expr {($macro_area + 1.034 * $cell_area) / 0.56}]
  puts $summary [format "%-22s %.0f um2, %.3f of this core" "core for 56%" $target_core [expr {$target_core / $core_area}]]
}

# Add hold and the clock trees once they exist
if {$stage in {cts grt route eco}} {
  puts $summary [format "%-22s %.3f ns" "setup WNS, fast" [worst_slack -max -corner fast]]
  puts $summary [format "%-22s %.3f ns" "hold WNS, fast" [worst_slack -min -corner fast]]
  puts $summary [format "%-22s %.3f ns" "hold TNS, fast" [total_negative_slack -min -corner fast]]
  puts $summary [format "%-22s %.3f ns" "hold WNS, slow" [worst_slack -min -corner slow]]
  puts $summary [format "%-22s %.0f um2, %.1f %% of cells" "hold buffers" $hold_area [expr {100.0 * $hold_area / $cell_area}]]

  # Report the register arrivals of each clock
  foreach corner $::env(CORNERS) {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set arrivals [register_arrivals $name $corner]
      set mean($name,$corner) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $summary [format "%-22s mean %.3f, %.3f to %.3f ns" "$name registers, $corner" $mean($name,$corner) \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }

  # Report each macro's clock lead over the mean register arrival
  set table [open $out/macro_clocks.txt w]
  puts $table [format "%-8s %-8s %10s %10s %10s" macro corner arrival registers lead]
  foreach corner $::env(CORNERS) {
    set leads {}
    foreach {macro_pin gate_pin} [macro_clock_gates] {
      set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
      set arrival [clock_arrival $clock $macro_pin $corner]
      set lead [expr {$mean($clock,$corner) - $arrival}]
      lappend leads $lead
      set macro [lindex [split [get_full_name [get_cells -of_objects $macro_pin]] .] 0]
      puts $table [format "%-8s %-8s %10.3f %10.3f %10.3f" $macro $corner $arrival $mean($clock,$corner) $lead]
    }
    puts $summary [format "%-22s %.3f to %.3f ns" "macro lead, $corner" \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  close $table
}

# Count the global routing overflow left in the last congestion report
if {$stage eq "grt"} {
  set edges 0
  set tracks 0
  set stream [open $out/congestion.rpt]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $stream]] {
    if {$usage > $capacity} {
      incr edges
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $stream
  puts $summary [format "%-22s %d tracks on %d gcell edges" overflow $tracks $edges]
}

# Count the router's violations and the antenna faults
if {$stage in {route eco}} {
  set stream [open $out/drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
  puts $summary [format "%-22s %d" "router violations" $violations]
  puts $summary [format "%-22s %d" "antenna violations" [check_antennas -report_file $out/antennas.txt]]
}
close $summary
puts "Report written to $out"
