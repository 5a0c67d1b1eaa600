# Porlock-SLD 135 MHz grade: the settings that differ from flow/config.mk

# clk at 135 MHz, setup uncertainty 3% of the period
export CLK_PERIOD_NS      = 7.407
export CLK_UNCERTAINTY_NS = 0.222
