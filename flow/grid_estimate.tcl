# Supply drop estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DESIGN_NAME).odb $::env(DESIGN_NAME).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(REPORT_DIR)

# Toggle every net at one rate, since no workload activity exists at placement
set_power_activity -input -activity $::env(GRID_ACTIVITY)
set_power_activity -global -activity $::env(GRID_ACTIVITY)
report_power -corner slow > $out/power.txt

# Feed each rail at its supply pins alone, as the chip grid does
foreach {net volts} [list VDD $::env(GRID_VOLTAGE) VSS 0.0] {
  set sources $out/sources_$net.csv
  set stream [open $sources w]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [format "%.3f, %.3f, %.3f, %.3f" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$box getDX] / double($dbu)}] $volts]
    }
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  tee -file $out/drop_$net.txt [list analyze_power_grid -net $net -corner slow -vsrc $sources]
}
