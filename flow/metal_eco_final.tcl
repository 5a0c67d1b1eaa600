# Final database of the ECO

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def
set out $::env(RESULTS_DIR)
set top $::env(DESIGN_NAME)

# Count what the router and the antenna rules find on the whole layout
detailed_route -check_only -output_drc $out/drc.rpt
set antennas [check_antennas]
puts "metal_eco: antenna violations $antennas"
write_db $out/$top.odb
