# Constraints of one mode, as the timer resolves them on the final block

define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Read the mode as sign-off does, on the built trees, so that every port delay
# names the register nearest the mean clock arrival at both corners
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "sdc: [file tail $::env(HANDOFF_OUT)] written"
