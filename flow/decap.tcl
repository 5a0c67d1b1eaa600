# Decap and fill before detailed routing

# Fill every row gap now, so that the detailed router sees the Metal1 of the
# decap cells as obstructions. The fill step after routing then finds no gap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the decap cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *decap* $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "decap: $count $master before detailed routing"
}
