# Porlock-SLD constraints shared by all modes

# Grade
# Each grade of the block gives its clk period and clk setup uncertainty in
# the environment: CLK_PERIOD_NS and CLK_UNCERTAINTY_NS, 8.51 and 0.255 for
# releases 1.1 and 1.2 at 117.5 MHz, 7.407 and 0.222 for the 135 MHz grade.
# The flow exports them from its settings and the sign-off configurations
# give them as mode variables. A run without them stops here.
foreach name {CLK_PERIOD_NS CLK_UNCERTAINTY_NS} {
  if {![info exists ::env($name)]} {
    error "porlock constraints: $name is not set"
  }
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Asynchronous resets
# rst_n, presetn and trst_n have no clock outside the block. Each must reach its
# synchronizer or reset pins within one clk period, and hold is cut because no
# clock launches them.
set_max_delay $::env(CLK_PERIOD_NS) -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# Port budgets count from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
