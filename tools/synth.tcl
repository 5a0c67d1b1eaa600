# Porlock synthesis

set synth_dir $::env(SYNTH_DIR)
source $::env(SYNTH_SOURCES)

# Read libraries
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Leave scan flops and delay cells to later steps
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_2}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_thread_count $::env(SYNTH_THREADS)

# Read sources
set rtl_options {}
foreach dir $rtl_includes {
  lappend rtl_options -include $dir
}
foreach define $rtl_defines {
  lappend rtl_options -define $define
}
read_rtl -top $rtl_top {*}$rtl_options {*}$rtl_files

# Read constraints
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# Synthesize
synthesize -stages $synth_dir/stages

# Write netlist and reports
write_netlist $synth_dir/$rtl_top.v
report_results > $synth_dir/results.txt
report_cell_usage -flat > $synth_dir/cell_usage.txt
report_estimate > $synth_dir/estimate.txt
report_checks -path_count 20 > $synth_dir/timing.txt
report_results
