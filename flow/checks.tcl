# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DESIGN_NAME).odb $::env(DESIGN_NAME).sdc
source $::env(MACRO_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}

proc result {name problems detail} {
  global failed
  if {$problems == 0} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    lappend failed $name
  }
}

# Read the written constraints again and count what they name in vain
set unmatched {}
foreach sdc $::env(CHECK_SDC) {
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend unmatched [string trim $line]
    }
  }
}
foreach line $unmatched {
  puts "  $line"
}
result constraints [llength $unmatched] "[llength $unmatched] constraints name nothing"

# Find unconstrained endpoints, unclocked registers and loops
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set warnings [regexp -all -line {^Warning} $setup_log]
if {$warnings > 0} {
  puts $setup_log
}

# Take out the spare flops and lockup latches, whose clock pins are tied
# low on purpose. A warning that names nothing else does not count.
set spare_clocks [regexp -all -line {^  spare_[0-9]+_(?:[0-9]+/CLK|lockup/GATE_N)$} $setup_log]
set other_pins [regexp -all -line {^  (?!spare_[0-9]+_(?:[0-9]+/CLK|lockup/GATE_N)$)\S} $setup_log]
if {[regexp -line {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $setup_log -> unclocked]
    && $unclocked == $spare_clocks && $other_pins == 0} {
  incr warnings -1
  puts "check timing: $spare_clocks spare flops and latches unclocked, not counted"
}
result timing $warnings "$warnings check_setup warnings"

# Check each macro against the plan
set problems {}
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [lindex [split [string trimleft [$inst getName] "\\"] "./\\"] 0]
  set box [$inst getBBox]
  lassign $macro_plan($name) master x y orient
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], the plan has $orient"
  }
  if {abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    lappend problems "$name has moved from its planned place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] / 2 != [array size macro_plan]} {
  lappend problems "[expr {[llength $boxes] / 2}] macros for [array size macro_plan] in the plan"
}
foreach problem $problems {
  puts "  $problem"
}
result macros [llength $problems] "[expr {[llength $boxes] / 2}] macros"

# Check that the cells are legal
set placement [catch {check_placement -verbose} message]
result placement $placement [expr {$placement ? $message : "legal"}]

# Check every supply pin and both grids
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "  $net: $message"
    incr open
  }
}
result supply $open "$open open supply pins or grids"

if {[llength $failed] > 0} {
  error "Placement checks failed: $failed"
}
