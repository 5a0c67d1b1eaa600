# Stage report

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
set out $::env(REPORT_DIR)
set top $::env(DESIGN_NAME)
load_design $top.odb $top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the layout for other tools
write_def $out/$top.def
write_verilog $out/$top.v

# Sum cell and macro area over the core
set cell_area 0.0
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
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Time the slow corner
if {$stage eq "place"} {
  estimate_parasitics -placement
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/timing_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $out/timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
set setup_slack [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]

set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %d" "standard cells" $cells]
puts $summary [format "%-22s %.0f um2" "cell area" $cell_area]
puts $summary [format "%-22s %.0f um2" "macro area" $macro_area]
puts $summary [format "%-22s %.0f um2" "core area" $core_area]
puts $summary [format "%-22s %.1f %%" utilization $utilization]
puts $summary [format "%-22s %.3f ns" "setup WNS, slow" $setup_slack]
puts $summary [format "%-22s %.3f ns" "setup TNS, slow" $setup_tns]
if {$stage eq "floorplan"} {
  set freeze_core [expr {($macro_area + 1.2 * $cell_area) / 0.56}]
  puts $summary [format "%-22s %.0f um2, %.2f of this core" "core at freeze" $freeze_core [expr {$freeze_core / $core_area}]]
}
close $summary
puts "Report written to $out"
