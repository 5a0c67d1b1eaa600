# Porlock-SLD scan clocks and ports

# Clocks
# The tester drives clk, pclk and tck from one source, so they are created in
# phase and every path between them is timed.
create_clock -name clk -period $test_period [get_ports clk]
create_clock -name pclk -period $test_period [get_ports pclk]
create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks {clk pclk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk tck}]

source constraints/porlock_common.sdc

# Tester budget
set tester_budget [expr {0.25 * $test_period}]

# Pixel input, dot output and scan ports
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max $tester_budget [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast dot_tready scan_in*}]
set_input_delay {*}$clk_ports -min 0.0 [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast dot_tready scan_in*}]
set_output_delay {*}$clk_ports -max $tester_budget [get_ports {pix_tready dot_tdata* dot_tvalid dot_tlast scan_out*}]
set_output_delay {*}$clk_ports -min 0.0 [get_ports {pix_tready dot_tdata* dot_tvalid dot_tlast scan_out*}]

# APB
set pclk_ports [at_mean_arrival pclk]
set_input_delay {*}$pclk_ports -max $tester_budget [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$pclk_ports -min 0.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$pclk_ports -max $tester_budget [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_ports -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# TAP
set tck_ports [at_mean_arrival tck]
set_input_delay {*}$tck_ports -max $tester_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_ports -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_ports -max $tester_budget [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_ports -min 0.0 [get_ports {tap_tdo tap_tdo_en}]
