# Abstract and netlists of the final block

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)
set top [$block getName]

# Block every layer that the block uses over its whole outline, so that only
# TopMetal2 stays free for the chip grid
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# Write the final netlist, then a copy without the physical-only cells
write_verilog $out/$top.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {SIGNAL CLOCK} ? 1 : 0}}]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || 1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/${top}_sim.v

# List the dropped masters with their instance counts
array set dropped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    incr dropped($name)
  }
}
set stream [open $::env(HANDOFF_WORK)/dropped_masters.txt w]
foreach name [lsort [array names dropped]] {
  puts $stream "$name [[[ord::get_db] findMaster $name] getType] $dropped($name)"
}
close $stream

# List the ports for the abstract's check
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stream [open $::env(HANDOFF_WORK)/ports.txt w]
puts $stream "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach bterm [$block getBTerms] {
  puts $stream "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $stream
puts "views: [llength [$block getBTerms]] ports, dropped from the simulation netlist: [lsort [array names dropped]]"
