# Port buffers
#
# Buffer each input port, other than a clock source, that drives anything but
# buffers, and keep later repairs off the new buffer. Repairs that split a
# port's loads can leave a pin on the port net, so this runs after each of them.

set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set net [get_nets -of_objects $port]
  set bare 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_buffer]} {
      set bare 1
    }
  }
  if {$bare} {
    set stem [regsub -all {\W} $name _]_port
    set block [ord::get_db_block]
    for {set n 1} {[$block findInst $stem] ne "NULL" || [$block findNet $stem] ne "NULL"} {incr n} {
      set stem [regsub -all {\W} $name _]_port_$n
    }
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name $stem -net_name $stem]
    set_dont_touch $buffer
    puts "port buffer: $name"
  }
}
