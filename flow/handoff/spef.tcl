# Parasitics of the final block

read_db $::env(HANDOFF_DATABASE)
source $::env(HANDOFF_PLATFORM_DIR)/setRC.tcl

# Time the vias at the technology LEF's resistance, as the layouts of
# release 1.2, the grade and release 2.0 do
set ::env(LEF_CUT_RESISTANCE) 1
set ::env(TECH_LEF) $::env(HANDOFF_TECH_LEF)
source [file join [file dirname [info script]] .. cut_resistance.tcl]

# The platform's rules hold one model, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "spef: [file tail $::env(HANDOFF_SPEF)] written"
