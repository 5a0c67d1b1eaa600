# Wrapper cells at their macro's pins

# Keep each SRAM wrapper's registers, gates and collar in a band along the
# macro's pin edge. Left free, the placer put a fifth of drb2's and drb3's
# wrapper cells north of the drb pair, and every such net then had to cross
# the pair on TopMetal1, the only vertical layer over the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(MACRO_HALO_Y) + $::env(MACRO_PIN_BAND)) * $dbu)}]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [lindex [split [$macro getName] .] 0]
  set box [$macro getBBox]

  # Put the band on the pin edge, south in R0 and north in MX
  if {[$macro getOrient] eq "MX"} {
    set bottom [$box yMax]
    set top [expr {[$box yMax] + $reach}]
  } else {
    set bottom [expr {[$box yMin] - $reach}]
    set top [$box yMin]
  }
  set region [odb::dbRegion_create $block "${name}_pins"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top

  # Add the wrapper's cells, the macro aside
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $region addInst $inst
      incr count
    }
  }
  puts "pin band: $name, $count cells"
}
