# Worst paths by group

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
set out $::env(REPORT_DIR)
set top $::env(DESIGN_NAME)
load_design $top.odb $top.sdc

# Read the functional constraints of the grade, with the trees as built
# The stage's own SDC holds the period that its flow ran at. The func mode's
# file is read instead, so that another grade's period can be laid on the
# same database.
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
source $::env(PATHS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Estimate or read the wires of the stage, or the sign-off's extraction
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} elseif {$stage in {place cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  read_spef [file join $out $top.spef]
}

# Collect the macros and the registers of each unit
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
proc unit_registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {![get_property $cell is_macro]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# Time each group at the slow corner
set groups [list \
  "macro reads"         [list -from $macros] \
  "macro inputs"        [list -to $macros] \
  "linker"              [list -to [unit_registers u_linker.*]] \
  "codebook way select" [list -to [unit_registers u_codebook.*]] \
  "centroid"            [list -to [unit_registers u_detector.*]] \
  "MBIST"               [list -to [unit_registers {u_mbist.* u_mbist_mirror.* *.collar_* *.check_* *.expect_* *.bist_fail*}]] \
  "output and control"  [list -to [unit_registers {u_dot_out.* u_control.* u_pixel_in.* u_status_mirror.*}]] \
  "ports"               [list -to [all_outputs]] \
  "crossings"           [list -from [get_clocks {pclk tck}] -to [get_clocks clk]] \
  "crossings to pclk"   [list -from [get_clocks {clk tck}] -to [get_clocks pclk]]]

set table [open $out/path_groups.txt w]
puts $table "# $stage, clk [get_property [get_clocks clk] period] ns, slow corner"
puts $table [format "%-20s %9s  %s" group slack path]
foreach {group options} $groups {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$options]
  if {![llength $ends]} {
    puts $table [format "%-20s %9s  %s" $group none "no constrained path"]
    continue
  }
  set end [lindex [lsort -real -index 0 [lmap path $ends {list [get_property $path slack] $path}]] 0 1]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts $table [format "%-20s %9.3f  %s to %s" $group [get_property $end slack] $from $to]
}
close $table
puts "Path groups written to $out/path_groups.txt"
