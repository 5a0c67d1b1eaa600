# Scan enable timing in capture mode

# Read the final layout at the slow corner
read_db $::env(SCAN_ENABLE_DATABASE)
foreach lib $::env(SCAN_ENABLE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_ENABLE_SPEF)

# Time every path from scan_en, one path per endpoint
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $::env(SCAN_ENABLE_DIR)/scan_enable_ends.txt w]
set flops 0
set macros 0
set worst_arrival {}
set worst_slack {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set arrival [get_property $path arrival]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  set cell [get_cells -of_objects [get_pins $pin]]
  set master [get_property $cell ref_name]
  if {[string match "*/SCE" $pin]} {
    incr flops
    if {$worst_arrival eq {} || $arrival > [lindex $worst_arrival 0]} {
      set worst_arrival [list $arrival $slack $pin [expr {$arrival - $start}]]
    }
  } elseif {[string match RM_IHPSG13_* $master]} {
    incr macros
  }
  if {$worst_slack eq {} || $slack < [lindex $worst_slack 0]} {
    set worst_slack [list $slack $arrival $pin]
  }
  puts $out [format "end %s %s arrival %.3f tree %.3f slack %.3f" $pin $master $arrival [expr {$arrival - $start}] $slack]
}
close $out

# Summarize for the target check
if {$worst_arrival eq {}} {
  error "scan_en reaches no scan enable pin"
}
set summary [open $::env(SCAN_ENABLE_DIR)/scan_enable.txt w]
lassign $worst_arrival arrival slack pin tree
puts $summary [format "scan_en: %d scan flops, %d macro pins timed in capture at the slow corner" $flops $macros]
puts $summary [format "scan_en: worst arrival at a scan flop %.3f ns (%.3f ns from the port), slack %.3f ns, at %s" $arrival $tree $slack $pin]
lassign $worst_slack slack arrival pin
puts $summary [format "scan_en: worst slack %.3f ns, arrival %.3f ns, at %s" $slack $arrival $pin]
close $summary
