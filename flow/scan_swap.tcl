# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Plain flops and their scan twins of the same drive
array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
        ![string match sg13g2_*lgcp* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster $scan_twin($master_name)]

  # Note the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # Hold the chain input on the flop's own output until the chains are stitched
  [$inst findITerm SCE] connect $scan_enable
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm Q] connect $q
  }
  [$inst findITerm SCD] connect $q
  incr swapped
}

puts "Scan swap: $swapped flops took their scan twins."
if {[llength $left] > 0} {
  puts "Scan swap: [llength $left] sequential cells have no scan twin:"
  foreach item [lrange $left 0 19] {
    puts "  $item"
  }
}
