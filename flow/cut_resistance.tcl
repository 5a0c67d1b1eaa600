# Cut resistance of the technology LEF

# The platform's RC setting gives every via a tenth of the resistance that
# the technology LEF and sign-off's extraction give it. That timed the clock
# trees to the registers about 0.1 ns early against the macros, and hid the
# slew of long nets into the macros. Set each cut back to the LEF's value,
# for the estimates and for extraction alike, in the units of the setting.
# Release 1.1 keeps the platform's values.
if {![info exists ::env(LEF_CUT_RESISTANCE)] || !$::env(LEF_CUT_RESISTANCE)} {
  return
}

set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {[llength [get_libs -quiet *]] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {$ohms * 1e-3}]
      if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
        error "cut resistance of [$layer getName] reads [$layer getResistance] ohm, not the LEF's $ohms"
      }
    }
    $layer setResistance $ohms
  }
}
close $lef
