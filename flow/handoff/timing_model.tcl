# Liberty model of the block in one mode and corner

# Load this corner alone, since a model written with two corners loaded can
# carry the slow corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The constraints come from the copy without set_driving_cell, because the
# model would otherwise carry the port driver in every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name [file rootname [file tail $::env(HANDOFF_OUT)]] \
  $::env(HANDOFF_OUT)
puts "timing_model: [file tail $::env(HANDOFF_OUT)] written"
