# Porlock-SLD functional clocks and ports

# Clocks
# The grade sets the clk period and its setup uncertainty (see
# constraints/porlock_common.sdc).
create_clock -name clk -period $::env(CLK_PERIOD_NS) [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup $::env(CLK_UNCERTAINTY_NS) [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk tck}]

source constraints/porlock_common.sdc

# Pixel input
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 3.4 [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$clk_ports -min 0.0 [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast}]
set_output_delay {*}$clk_ports -max 3.4 [get_ports pix_tready]
set_output_delay {*}$clk_ports -min 0.0 [get_ports pix_tready]

# Dot output
set_input_delay {*}$clk_ports -max 4.25 [get_ports dot_tready]
set_input_delay {*}$clk_ports -min 0.0 [get_ports dot_tready]
set_output_delay {*}$clk_ports -max 4.25 [get_ports {dot_tdata* dot_tvalid dot_tlast}]
set_output_delay {*}$clk_ports -min 0.0 [get_ports {dot_tdata* dot_tvalid dot_tlast}]

# APB
set pclk_ports [at_mean_arrival pclk]
set_input_delay {*}$pclk_ports -max 9.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$pclk_ports -min 0.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$pclk_ports -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_ports -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# TAP
set tck_ports [at_mean_arrival tck]
set_input_delay {*}$tck_ports -max 20.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_ports -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_ports -max 20.0 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_ports -min 0.0 [get_ports {tap_tdo tap_tdo_en}]

# Scan ports
# The scan ports carry data only in the test modes. Here scan_in feeds only
# scan inputs that scan_en deselects, and nothing outside reads scan_out, so
# both are bounded like the asynchronous ports and have no hold check.
set_max_delay $::env(CLK_PERIOD_NS) -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $::env(CLK_PERIOD_NS) -ignore_clock_latency -to [get_ports scan_out*]

# Clock crossings
# clk, pclk and tck are asynchronous here. Each crossing lands on a
# synchronizer or on handshake data that a synchronized request qualifies, so
# every path between two of the clocks is bounded by one clk period from
# launch to capture, and hold is cut.
foreach launch {clk pclk tck} {
  foreach capture {clk pclk tck} {
    if {$launch ne $capture} {
      set_max_delay $::env(CLK_PERIOD_NS) -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
