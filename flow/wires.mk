# Porlock-SLD wire model of the layouts after release 1.1

# The platform's RC setting gives each via a tenth of the technology LEF's
# resistance, which sign-off's extraction uses. On release 2.0 the ECO then
# saw no slew miss at two macro data inputs that sign-off found 0.05 to 0.1 ns
# over, and one clock leaf that crossed a macro pair at 157 ps against the
# limit of 150 ps. Repairs, the clock balance and the ECO time the vias with
# the LEF's values, and release 1.1 keeps its own.
export LEF_CUT_RESISTANCE = 1

# The clock slew limit at register pins holds at the typical corner. The ECO
# splits a clock leaf whose registers see more than the limit at the slow
# corner, where slews are larger.
export ECO_CLOCK_SLEW = 0.15

# A macro input whose wire goes round a macro of its pair can have too much
# slew for the repairs above to reach. The ECO gives each input other than
# a clock that is over 0.3 ns at the slow corner, about 0.26 ns or 70% of
# the 0.38 ns limit at the fast one, a buffer of its own beside the pin.
export ECO_MACRO_SLEW   = 0.3
export ECO_MACRO_BUFFER = sg13g2_buf_4
