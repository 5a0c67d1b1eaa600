# Porlock-SLD constraints for placement and repair

source constraints/porlock_functional.sdc

# Test inputs
# test_mode and scan_en are left free so that placement and repair see the
# shift paths and build a tree for scan_en. Both take the tester's quarter of
# the clk period, to 10 ps. Hold is cut because neither changes while a
# pattern is clocked.
set clk_launch [at_mean_arrival clk]
set_input_delay {*}$clk_launch -max [expr {round(25.0 * $::env(CLK_PERIOD_NS)) / 100.0}] [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_launch -min 0.0 [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Asynchronous inputs
# The timer lists every endpoint that only an unclocked port reaches as
# unconstrained, set_max_delay or not. Here the resets and scan_in launch
# from the clock of the domain they enter, and their one-period bounds from
# the shared constraints still hold.
set_input_delay {*}$clk_launch 0.0 [get_ports {rst_n scan_in*}]
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports presetn]
set_input_delay {*}[at_mean_arrival tck] 0.0 [get_ports trst_n]
