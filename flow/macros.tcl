# Macro placement

source $::env(MACRO_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros and take each plan name from the instance path
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set path [string trimleft [$inst getName] "\\"]
  set name [lindex [split $path "./\\"] 0]
  if {![info exists macro_plan($name)]} {
    error "Macro [$inst getName] ($master) has no place in the plan."
  }
  if {[lsearch -exact $placed $name] >= 0} {
    error "Plan name $name is taken by two macros."
  }
  lassign $macro_plan($name) plan_master x y orient
  if {$master ne $plan_master} {
    error "Macro [$inst getName] is $master, the plan expects $plan_master."
  }

  # Place by the lower-left corner of the oriented outline
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-5s %-32s %-2s at %9.3f %9.3f" $name [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  lappend placed $name
}

set unplaced {}
foreach name [array names macro_plan] {
  if {[lsearch -exact $placed $name] < 0} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "No macro found for [lsort $unplaced]."
}

puts "Placed [llength $placed] macros."
