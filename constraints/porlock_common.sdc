# Porlock-SLD constraints shared by all modes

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
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# Port budgets count from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
