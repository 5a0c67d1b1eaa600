# Metal-only ECO of release 1.2
#
# Maps the VOTE register, its commit path, the MIN_AGREE flag rule and the new
# ID values onto the spare cells of release 1.1. No cell is added, removed,
# moved or resized: the script only connects pins of spare cells, tie cells
# and existing nets, and takes the wires off the nets whose pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(RESULTS_DIR)
set top $::env(DESIGN_NAME)
set log [open $out/eco_changes.txt w]

proc note {text} {
  puts "metal_eco: $text"
  puts $::log $text
}

proc fail {text} {
  puts "metal_eco: FAIL $text"
  puts $::log "FAIL $text"
  close $::log
  exit 1
}

# Names in the database keep the escapes of the DEF
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no instance $name"
}

proc find_register {name} {
  foreach suffix {$_DFF_PP0_ $_DFF_PN0_ $_DFFE_PP_ $_DFFE_PP0P_ $_DFFE_PN0P_ $_DFF_P_} {
    foreach candidate [list $name$suffix [escaped $name]$suffix] {
      set inst [$::block findInst $candidate]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
  }
  fail "no register $name"
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Follow a driver through buffers and inverter pairs is not done: each step
# below names the cell type it expects and stops on any other
proc expect_driver {net masters} {
  set iterm [driver $net]
  set master [master_of $iterm]
  if {$master ni $masters} {
    fail "[$net getName] is driven by $master, expected one of $masters"
  }
  return [$iterm getInst]
}

# Follow an input port through its input buffers to the net that feeds logic
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst X]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_location {net} {
  set iterm [driver $net]
  return [location [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_location {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Nets whose pins change get new wires, and only they
set ::touched {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Spare cells are dont_touch, so that no step of the flow removes them; lift
# that for the edit alone
proc connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  touch $net
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  touch $net
  return $net
}

# Spares whose output pins the wiring of 1.1 covers, so that no access is
# left to them without moving other nets
set avoid {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  foreach line [split [read [set handle [open $::env(ECO_AVOID)]]] "\n"] {
    if {[regexp {^(spare_\d+_\d+)\s} "$line " -> name]} {
      lappend avoid $name
    }
  }
  close $handle
}

# Take stock of the spare cells: a spare is free while every input sits on a
# tie-low net of its cluster
set ::spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\d+)$} $name -> cluster index] || $name in $avoid} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        set free 0
      }
    }
  }
  if {$free} {
    lappend ::spares [list $inst [[$inst getMaster] getName] $cluster [location $inst]]
  }
}
set spare_count [llength $::spares]
note "[llength $::spares] free spare cells, [llength $avoid] avoided"
if {$spare_count == 0} {
  fail "no free spare cell"
}

# Each function and the spare masters that can serve it, with the mapping of
# its pins; a pin mapped to nothing keeps its tie to 0
set ::forms {
  inv   {{sg13g2_inv_2 0 {A A}} {sg13g2_nand2_2 40 {A A A B}} {sg13g2_nor2_2 40 {A A A B}}}
  nand2 {{sg13g2_nand2_2 0 {A A B B}} {sg13g2_a21oi_2 40 {A A1 B A2}}}
  nor2  {{sg13g2_nor2_2 0 {A A B B}} {sg13g2_a21oi_2 40 {A A1 A A2 B B1}}}
  a21oi {{sg13g2_a21oi_2 0 {A1 A1 A2 A2 B1 B1}}}
  mux2  {{sg13g2_mux2_2 0 {A0 A0 A1 A1 S S}}}
  flop  {{sg13g2_sdfrbpq_1 0 {D D CLK CLK RESET_B RESET_B SCD SCD SCE SCE}}}
}
set ::outputs {sg13g2_inv_2 Y sg13g2_nand2_2 Y sg13g2_nor2_2 Y sg13g2_a21oi_2 Y sg13g2_mux2_2 X sg13g2_sdfrbpq_1 Q}
set ::used {}

proc take_spare {function anchor} {
  set best {}
  set best_cost {}
  foreach form [dict get $::forms $function] {
    lassign $form master penalty
    foreach spare $::spares {
      lassign $spare inst spare_master cluster place
      if {$spare_master ne $master || [lsearch -exact $::used $inst] >= 0} {
        continue
      }
      set cost [expr {[distance $place $anchor] + $penalty}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $inst $form $cluster]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare for $function near $anchor"
  }
  lappend ::used [lindex $best 0]
  return $best
}

# The nets of the buffer and inverter tree that carries a net's signal, each
# with its polarity against the tree's root
proc tree_nets {net} {
  set polarity 0
  while {[has_driver $net]} {
    set source [driver $net]
    set master [master_of $source]
    if {[string match sg13g2_buf_* $master]} {
      set net [pin_net [$source getInst] A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [pin_net [$source getInst] A]
      set polarity [expr {1 - $polarity}]
    } else {
      break
    }
  }
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [master_of $iterm]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set child [[[$iterm getInst] findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
        if {$child ne "NULL"} {
          set entry [list $child [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]]
          lappend found $entry
          lappend queue $entry
        }
      }
    }
  }
  return [list $polarity $found]
}

# A net that carries the same signal and can take one more load near a
# place: the net itself, a net of its buffer tree, or a spare inverter on a
# net of the other polarity
proc with_room {net place} {
  if {[llength [$net getITerms]] <= $::fanout_limit} {
    return $net
  }
  lassign [tree_nets $net] polarity found
  set best {}
  set best_cost {}
  foreach entry $found {
    lassign $entry candidate parity
    if {[llength [$candidate getITerms]] > $::fanout_limit || ![has_driver $candidate]} {
      continue
    }
    set cost [expr {[distance [net_location $candidate] $place] + ($parity != $polarity ? 40 : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $entry
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no net of the tree of [$net getName] has room"
  }
  lassign $best candidate parity
  if {$parity == $polarity} {
    note "fanout: [$net getName] is full, its tree net [$candidate getName] takes the load"
    return $candidate
  }
  note "fanout: [$net getName] is full, a spare inverter on [$candidate getName] takes the load"
  return [gate inv eco_copy_[incr ::copies]_of_[string map {\\ {} \[ _ \] _} [$net getName]] [list A $candidate] $place]
}
set ::copies 0

# Build one gate of the change on a spare: inputs is a list of pin and net
# pairs of the function, toward is where its output is needed. The output
# drives a new net of the given name, or a net made beforehand.
proc gate {function output inputs toward} {
  lassign [take_spare $function $toward] inst form cluster
  lassign $form master penalty mapping
  set place [location $inst]
  foreach {logical physical} $mapping {
    if {![dict exists $inputs $logical]} {
      fail "gate $output: no net for pin $logical"
    }
    connect [pin $inst $physical] [with_room [dict get $inputs $logical] $place]
  }
  if {[string match _*_p_odb__dbNet $output]} {
    set net $output
  } else {
    set net [new_net $output]
  }
  connect [pin $inst [dict get $::outputs $master]] $net
  note [format "%-6s %-16s cluster %2s %-16s -> %s" $function [$inst getName] $cluster $master [$net getName]]
  return $net
}

# The Liberty's fanout limit, counted here with the driver
set ::fanout_limit 8

# Tie nets with room for a load near a place: tie-high for reset pins of
# registers that have no reset, tie-low of the spare clusters for inputs
# that the change leaves without a driver
proc tie_near {master pin_name pattern place} {
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    set net [pin_net $inst $pin_name]
    if {[llength [$net getITerms]] > $::fanout_limit} {
      continue
    }
    set d [distance [location $inst] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no $master net with room near $place"
  }
  return $best
}

# Leaf nets of a register's clock and scan enable near a place: the nearest
# net that feeds the same pin of registers that share the reference's clock
# tree root and carries fewer than its fanout
proc leaf_near {reference pin_name place} {
  set reference_net [pin_net $reference $pin_name]
  set root [tree_root $reference_net]
  regsub {\d+([^\d]*)$} [$reference_net getName] {*\1} same_level
  regsub -all {\d+} [$reference_net getName] {*} any_level
  foreach pattern [list $same_level $any_level] {
    set best {}
    set best_distance {}
    foreach net [$::block getNets] {
      if {![string match $pattern [$net getName]]} {
        continue
      }
      if {[$net getWire] eq "NULL" || [llength [$net getITerms]] > $::fanout_limit || ![has_driver $net]} {
        continue
      }
      if {[tree_root $net] ne $root} {
        continue
      }
      set d [distance [net_location $net] $place]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  fail "no net like [$reference_net getName] with room near $place"
}

# Walk up a tree of buffers and inverters to the net that feeds it, counting
# inversions, so that two leaves compare equal only under the same polarity
proc tree_root {net} {
  set inversions 0
  while {1} {
    set iterm {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [master_of $iterm]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
      }
      set net [pin_net [$iterm getInst] A]
    } else {
      return [list [$net getName] $inversions]
    }
  }
}

# A register of the change on a spare flop, clocked, reset and scan enabled
# like its reference register
proc register {name d_net reference reset toward} {
  lassign [take_spare flop $toward] inst form cluster
  set place [location $inst]
  connect [pin $inst D] $d_net
  connect [pin $inst CLK] [leaf_near $reference CLK $place]
  connect [pin $inst SCE] [leaf_near $reference SCE $place]
  if {$reset} {
    connect [pin $inst RESET_B] [leaf_near $reference RESET_B $place]
  } else {
    connect [pin $inst RESET_B] [tie_near sg13g2_tiehi L_HI * $place]
  }
  set net [new_net [escaped $name]]
  connect [pin $inst Q] $net
  lappend ::new_registers [list $inst $reference]
  note [format "flop   %-16s cluster %2s %-16s -> %s (like %s)" [$inst getName] $cluster sg13g2_sdfrbpq_1 $name [$reference getName]]
  return $net
}
set ::new_registers {}

# ---------------------------------------------------------------------------
# Find the nets that the change joins

# APB ports behind their input buffers, and the answer registers
set apb_psel    [port_net apb_psel]
set apb_penable [port_net apb_penable]
set apb_pwrite  [port_net apb_pwrite]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [port_net "apb_paddr\[$bit\]"]
}
foreach bit {0 1 2} {
  set written($bit) [port_net "apb_pwdata\[$bit\]"]
}
set pready_register  [find_register u_regfile.apb_pready]
set pslverr_register [find_register u_regfile.apb_pslverr]
set pready  [pin_net $pready_register Q]
set pslverr [pin_net $pslverr_register Q]
foreach bit {0 1 2} {
  set prdata($bit) [find_register u_regfile.apb_prdata\[$bit\]]
  set prdata_old($bit) [pin_net $prdata($bit) D]
}
set pslverr_old [pin_net $pslverr_register D]
set regfile [location $prdata(1)]

# The snapshot register of PITCH bit 0 takes its enable through an a22oi,
# with the live value on B1 and the enable on B2
set commit_pitch [find_register u_regfile.commit_pitch\[0\]]
set snapshot_mux [expect_driver [pin_net $commit_pitch D] {sg13g2_inv_1 sg13g2_inv_2}]
set snapshot_aoi [expect_driver [pin_net $snapshot_mux A] {sg13g2_a22oi_1}]
if {[pin_net $snapshot_aoi B1] ne [pin_net [find_register u_regfile.pitch\[0\]] Q]} {
  fail "the snapshot of PITCH bit 0 does not take u_regfile.pitch\[0\] on B1"
}
set commit_send [pin_net $snapshot_aoi B2]
set commit_place [location $commit_pitch]
note "commit send is [$commit_send getName]"

# The pending copy of PITCH bit 0 takes the commit through a mux2
set pending_pitch [find_register u_control.pending_pitch\[0\]]
set pending_mux [expect_driver [pin_net $pending_pitch D] {sg13g2_mux2_1 sg13g2_mux2_2}]
if {[pin_net $pending_mux A1] ne [pin_net $commit_pitch Q]} {
  fail "the pending copy of PITCH bit 0 does not take the snapshot on A1"
}
set commit_take [pin_net $pending_mux S]
set pending_place [location $pending_pitch]
note "commit take is [$commit_take getName]"

# The applied PITCH bit 0 takes the pending copy through an a22oi, with the
# pending value on B1 and the apply strobe on B2
set cfg_pitch [find_register u_control.cfg_pitch\[0\]]
set apply_inv [expect_driver [pin_net $cfg_pitch D] {sg13g2_inv_1 sg13g2_inv_2}]
set apply_aoi [expect_driver [pin_net $apply_inv A] {sg13g2_a22oi_1}]
if {[pin_net $apply_aoi B1] ne [pin_net $pending_pitch Q]} {
  fail "the applied PITCH bit 0 does not take the pending copy on B1"
}
set apply [pin_net $apply_aoi B2]
note "apply is [$apply getName]"

# The record's flag bit takes the vote through an o21ai whose A2 is the nor3
# of three terms: X (the agreement misses its upper half), W (no own
# codeword) and Z (the agreement misses its middle terms). Y, the term that Z
# implies, feeds the A2 of the agreement's top bit.
set flag_register [find_register u_linker.u_vote.rec_data\[11\]]
set found_register [find_register u_linker.u_vote.rec_data\[12\]]
set top_register [find_register u_linker.u_vote.rec_data\[15\]]
set flag_select [expect_driver [pin_net $flag_register D] {sg13g2_o21ai_1}]
set flag_terms [expect_driver [pin_net $flag_select A2] {sg13g2_nor3_1}]
set terms [list [pin_net $flag_terms A] [pin_net $flag_terms B] [pin_net $flag_terms C]]
set found_select [expect_driver [pin_net $found_register D] {sg13g2_o21ai_1}]
set no_codeword [pin_net $found_select A1]
set top_select [expect_driver [pin_net $top_register D] {sg13g2_o21ai_1}]
set upper_miss [pin_net [expect_driver [pin_net $top_select A1] {sg13g2_nand2b_1}] A_N]
set any_miss [pin_net $top_select A2]
set middle_miss {}
foreach net $terms {
  if {$net ne $no_codeword && $net ne $upper_miss} {
    set middle_miss $net
  }
}
if {[lsearch -exact $terms $no_codeword] < 0 || [lsearch -exact $terms $upper_miss] < 0 || $middle_miss eq ""} {
  fail "the flag's nor3 does not hold the own-codeword and agreement terms"
}
set vote_place [location $flag_register]
note "vote terms X [$upper_miss getName], Y [$any_miss getName], Z [$middle_miss getName], W [$no_codeword getName]"

# Bit 28 of the TAP data register takes a nor3 whose first term is the nor2
# of the MBIST status bit and the inverted capture-with-MBIST_STATUS strobe;
# that strobe is an and3 of the capture decode, another state term and the
# instruction bit 2, and the capture decode also enters bit 28's hold term
set shift_28 [find_register u_tap.data_shift\[28\]]
set shift_29 [find_register u_tap.data_shift\[29\]]
set capture_28 [expect_driver [pin_net $shift_28 D] {sg13g2_nor3_1}]
set status_term {}
foreach letter {A B C} {
  set term_inst [[driver [pin_net $capture_28 $letter]] getInst]
  if {[[$term_inst getMaster] getName] eq "sg13g2_nor2_1"
      && [pin_net $term_inst A] eq [pin_net [find_register u_mbist_mirror.target_data\[28\]] Q]} {
    set status_term $term_inst
  }
}
if {$status_term eq ""} {
  fail "bit 28 of the TAP data register has no MBIST status term"
}
set status_capture_n [pin_net $status_term B]
set strobe $status_capture_n
set strobe_inst [[driver $strobe] getInst]
while {[string match sg13g2_inv_* [[$strobe_inst getMaster] getName]] || [string match sg13g2_buf_* [[$strobe_inst getMaster] getName]]} {
  set strobe [pin_net $strobe_inst A]
  set strobe_inst [[driver $strobe] getInst]
}
if {[[$strobe_inst getMaster] getName] ne "sg13g2_and3_1"} {
  fail "the MBIST_STATUS capture strobe is not an and3"
}
set hold_term [expect_driver [pin_net $capture_28 C] {sg13g2_nor2_1}]
set hold_net [pin_net $hold_term B]
set hold_inst [[driver $hold_net] getInst]
while {[string match sg13g2_buf_* [[$hold_inst getMaster] getName]]} {
  set hold_net [pin_net $hold_inst A]
  set hold_inst [[driver $hold_net] getInst]
}
if {[[$hold_inst getMaster] getName] ne "sg13g2_or2_1"} {
  fail "bit 28's hold term is not behind an or2"
}
set capture {}
foreach letter {A B C} {
  set candidate [pin_net $strobe_inst $letter]
  if {$candidate eq [pin_net $hold_inst A] || $candidate eq [pin_net $hold_inst B]} {
    set capture $candidate
  }
}
if {$capture eq ""} {
  fail "no capture decode shared by the MBIST_STATUS strobe and the hold term"
}
set tap_place [location $shift_28]
note "capture-DR decode is [$capture getName], MBIST_STATUS capture inverted is [$status_capture_n getName]"

# ---------------------------------------------------------------------------
# Registers of the change, each beside the registers that it joins

foreach bit {1 0} {
  set applied_next($bit) [new_net eco_cfg_vote_code_next_$bit]
  set pending_next($bit) [new_net eco_pending_vote_code_next_$bit]
  set commit_next($bit) [new_net eco_commit_vote_code_next_$bit]
  set code_next($bit) [new_net eco_vote_code_next_$bit]
}
set applied_link_lag [find_register u_control.cfg_link_lag\[0\]]
set pending_link_lag [find_register u_control.pending_link_lag\[0\]]
set commit_link_lag [find_register u_regfile.commit_link_lag\[0\]]
set link_lag [find_register u_regfile.link_lag\[0\]]
foreach bit {1 0} {
  set applied($bit) [register "u_control.cfg_vote_code\[$bit\]" $applied_next($bit) $applied_link_lag 1 $vote_place]
  set pending_code($bit) [register "u_control.pending_vote_code\[$bit\]" $pending_next($bit) $pending_link_lag 0 $pending_place]
  set commit_code($bit) [register "u_regfile.commit_vote_code\[$bit\]" $commit_next($bit) $commit_link_lag 0 $commit_place]
  set vote_code($bit) [register "u_regfile.vote_code\[$bit\]" $code_next($bit) $link_lag 1 $regfile]
}

# ---------------------------------------------------------------------------
# Consistency vote: the flag with MIN_AGREE, first because its path is timed
# at the clk period

# MIN_AGREE 1 and 3 compare against Z, 2 and 4 against Y: that term S is
# Z, or Y when MIN_AGREE is even. A record is kept unflagged when W is low
# and, for MIN_AGREE 1 and 2, X and S are not both high, or, for 3 and 4,
# both are low. S arrives last and X next, so S only selects between two
# terms, X enters each of them one gate before the select, and W and the
# setting come in through gates of their own. The gates nearest the flag
# are taken first, in the order of their arrival.
set high_n [new_net eco_vote_high_n]
set found [new_net eco_vote_codeword_found]
set low_found_n [new_net eco_vote_low_found_n]
set kept_when_clear [new_net eco_vote_kept_term_low]
set kept_when_set [new_net eco_vote_kept_term_high]
set term_n [gate a21oi eco_vote_term_n [list A1 $applied(0) A2 $any_miss B1 $middle_miss] $vote_place]
set kept [gate mux2 eco_vote_kept [list A0 $kept_when_set A1 $kept_when_clear S $term_n] $vote_place]
gate nor2 $kept_when_set [list A $upper_miss B $low_found_n] $vote_place
set upper_high_n [gate nand2 eco_vote_upper_miss_high_n [list A $upper_miss B $high_n] $vote_place]
set kept_when_clear_n [gate nand2 eco_vote_kept_term_low_n [list A $found B $upper_high_n] $vote_place]
gate inv $kept_when_clear [list A $kept_when_clear_n] $vote_place
gate inv $high_n [list A $applied(1)] $vote_place
gate inv $found [list A $no_codeword] $vote_place
gate nand2 $low_found_n [list A $found B $applied(1)] $vote_place
connect [pin $flag_select A2] $kept

# The old flag terms now drive nothing: tie their inputs low, which also
# takes their load off X, W and Z
foreach letter {A B C} {
  connect [pin $flag_terms $letter] [tie_near sg13g2_tielo L_LO spare_* [location $flag_terms]]
}

# Apply and take the commit in clk
foreach bit {1 0} {
  gate mux2 $applied_next($bit) [list A0 $applied($bit) A1 $pending_code($bit) S $apply] [net_location $applied($bit)]
  gate mux2 $pending_next($bit) [list A0 $pending_code($bit) A1 $commit_code($bit) S $commit_take] [net_location $pending_code($bit)]
}

# ---------------------------------------------------------------------------
# TAP: IDCODE version 2, bit 28 captured as 0 and bit 29 as 1

set id_capture_n [gate nand2 eco_idcode_capture_n [list A $capture B $status_capture_n] $tap_place]
set id_capture [gate inv eco_idcode_capture [list A $id_capture_n] $tap_place]
set old_28_n [gate inv eco_data_shift_28_old_n [list A [pin_net $shift_28 D]] $tap_place]
set new_28 [gate nor2 eco_data_shift_next_28 [list A $old_28_n B $id_capture] $tap_place]
set old_29_n [gate inv eco_data_shift_29_old_n [list A [pin_net $shift_29 D]] $tap_place]
set new_29 [gate nand2 eco_data_shift_next_29 [list A $old_29_n B $id_capture_n] $tap_place]
connect [pin $shift_28 D] $new_28
connect [pin $shift_29 D] $new_29

# ---------------------------------------------------------------------------
# APB side: the snapshot, the VOTE register, its read-back, its error and
# the ID revision

foreach bit {1 0} {
  gate mux2 $commit_next($bit) [list A0 $commit_code($bit) A1 $vote_code($bit) S $commit_send] [net_location $commit_code($bit)]
}

# Ports whose input buffer has no capacitance left for a load pass through a
# spare inverter pair beside the buffer, which then drives all their loads
proc repeat_port {net} {
  set place [net_location $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set inverted [gate inv [$net getName]_inverted [list A $net] $place]
  set repeated [gate inv [$net getName]_repeated [list A $inverted] $place]
  foreach iterm $loads {
    connect $iterm $repeated
  }
  note "repeat: port net [$net getName] and its [llength $loads] loads behind an inverter pair"
  return $repeated
}

if {[info exists ::env(ECO_REPEAT)] && [file exists $::env(ECO_REPEAT)]} {
  foreach line [split [read [set handle [open $::env(ECO_REPEAT)]]] "\n"] {
    if {[regexp {^apb_paddr\[(\d+)\]\s} "$line " -> bit]} {
      set address($bit) [repeat_port $address($bit)]
    } elseif {[regexp {^apb_pwdata\[(\d+)\]\s} "$line " -> bit]} {
      set written($bit) [repeat_port $written($bit)]
    } elseif {[regexp {^\S} $line] && ![string match #* $line]} {
      fail "unparsed line of $::env(ECO_REPEAT): $line"
    }
  }
  close $handle
}

# Decode byte addresses 0x030 and 0x000, and word 0x00C for the write, which
# the RTL takes from paddr[11:2] and the registered error alone. The gates
# that take a port sit by its input buffer, whose long net has little room.
set zero_11_10 [gate nor2 eco_address_zero_11_10 [list A $address(11) B $address(10)] [net_location $address(11)]]
set zero_9_8   [gate nor2 eco_address_zero_9_8 [list A $address(9) B $address(8)] [net_location $address(9)]]
set zero_7_6   [gate nor2 eco_address_zero_7_6 [list A $address(7) B $address(6)] [net_location $address(7)]]
set zero_3_2   [gate nor2 eco_address_zero_3_2 [list A $address(3) B $address(2)] [net_location $address(3)]]
set zero_1_0   [gate nor2 eco_address_zero_1_0 [list A $address(1) B $address(0)] [net_location $address(1)]]
set high_n     [gate nand2 eco_address_high_n [list A $zero_11_10 B $zero_9_8] $regfile]
set middle_n   [gate nand2 eco_address_middle_n [list A $zero_7_6 B $zero_3_2] $regfile]
set outer      [gate nor2 eco_address_outer [list A $high_n B $middle_n] $regfile]
set common_n   [gate nand2 eco_address_common_n [list A $outer B $zero_1_0] $regfile]
set both_5_4_n [gate nand2 eco_address_both_5_4_n [list A $address(5) B $address(4)] [net_location $address(5)]]
set none_5_4   [gate nor2 eco_address_none_5_4 [list A $address(5) B $address(4)] [net_location $address(5)]]
set any_5_4    [gate inv eco_address_any_5_4 [list A $none_5_4] $regfile]
set vote_hit   [gate nor2 eco_vote_hit [list A $common_n B $both_5_4_n] $regfile]
set outer_n    [gate inv eco_address_outer_n [list A $outer] $regfile]
set vote_word  [gate nor2 eco_vote_word [list A $outer_n B $both_5_4_n] $regfile]
set id_hit     [gate nor2 eco_id_hit [list A $common_n B $any_5_4] $regfile]

# Qualify the setup phase of a read and the access phase of a write
set access_n    [gate nand2 eco_access_n [list A $apb_penable B $pready] $regfile]
set access      [gate inv eco_access [list A $access_n] $regfile]
set psel_n      [gate inv eco_psel_n [list A $apb_psel] $regfile]
set decode      [gate nor2 eco_decode [list A $psel_n B $access] $regfile]
set decode_n    [gate inv eco_decode_n [list A $decode] $regfile]
set read        [gate nor2 eco_read [list A $decode_n B $apb_pwrite] $regfile]
set read_vote_n [gate nand2 eco_read_vote_n [list A $read B $vote_hit] $regfile]
set read_id_n   [gate nand2 eco_read_id_n [list A $read B $id_hit] $regfile]
set selected_n  [gate nand2 eco_write_selected_n [list A $access B $apb_psel] $regfile]
set writing_n   [gate nand2 eco_write_vote_word_n [list A $apb_pwrite B $vote_word] $regfile]
set writing     [gate nor2 eco_write_vote_phase [list A $selected_n B $writing_n] $regfile]
set writing_n2  [gate inv eco_write_vote_phase_n [list A $writing] $regfile]
set write_vote  [gate nor2 eco_write_vote [list A $writing_n2 B $pslverr] $regfile]

# Clamp the written MIN_AGREE into its code, and hold it between writes
set written_0_n  [gate inv eco_vote_written_0_n [list A $written(0)] [net_location $written(0)]]
set code_1_new   [gate a21oi eco_vote_code_written_1 [list A1 $written(1) A2 $written(0) B1 $written(2)] [net_location $written(1)]]
set code_0_new_n [gate a21oi eco_vote_code_written_0_n [list A1 $written(1) A2 $written_0_n B1 $written(2)] [net_location $written(1)]]
set code_0_new   [gate inv eco_vote_code_written_0 [list A $code_0_new_n] $regfile]
foreach bit {1 0} new [list $code_1_new $code_0_new] {
  gate mux2 $code_next($bit) [list A0 $vote_code($bit) A1 $new S $write_vote] $regfile
}

# Read MIN_AGREE back as 1 to 4
set code_1_n      [gate inv eco_vote_code_1_n [list A $vote_code(1)] $regfile]
set min_agree_1_n [gate mux2 eco_min_agree_1_n [list A0 $vote_code(1) A1 $code_1_n S $vote_code(0)] $regfile]
set min_agree_2_n [gate nand2 eco_min_agree_2_n [list A $code_1_n B $vote_code(0)] $regfile]

# Add the VOTE read and the ID revision to the read data, and clear the error
# of an access to 0x030
set vote_bit_0 [gate nor2 eco_read_vote_0 [list A $read_vote_n B $vote_code(0)] $regfile]
set vote_bit_1 [gate nor2 eco_read_vote_1 [list A $read_vote_n B $min_agree_1_n] $regfile]
set vote_bit_2 [gate nor2 eco_read_vote_2 [list A $read_vote_n B $min_agree_2_n] $regfile]
set data_0_n [gate nor2 eco_prdata_next_0_n [list A $vote_bit_0 B $prdata_old(0)] $regfile]
set data_1_n [gate nor2 eco_prdata_next_1_n [list A $vote_bit_1 B $prdata_old(1)] $regfile]
set data_2_n [gate nor2 eco_prdata_next_2_n [list A $vote_bit_2 B $prdata_old(2)] $regfile]
set data_0 [gate inv eco_prdata_next_0 [list A $data_0_n] $regfile]
set data_1 [gate nand2 eco_prdata_next_1 [list A $data_1_n B $read_id_n] $regfile]
set data_2 [gate inv eco_prdata_next_2 [list A $data_2_n] $regfile]
connect [pin $prdata(0) D] $data_0
connect [pin $prdata(1) D] $data_1
connect [pin $prdata(2) D] $data_2

set pslverr_old_n [gate inv eco_pslverr_old_n [list A $pslverr_old] $regfile]
set pslverr_new [gate nor2 eco_pslverr_next [list A $pslverr_old_n B $vote_hit] $regfile]
connect [pin $pslverr_register D] $pslverr_new

# Split the long nets of the change with a spare inverter pair at their
# middle, because a spare output alone can't drive the wire from the APB
# ports to the register file within the capacitance limit
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set long_net_um 700
foreach net [lsort [lmap net $::touched {expr {[string match eco_* [$net getName]] ? $net : [continue]}}]] {
  set length [span $net]
  if {$length <= $long_net_um} {
    continue
  }
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [location [$iterm getInst]]
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set middle [mean_location [list [net_location $net] [mean_location $points]]]
  set repeated [new_net [$net getName]_repeated]
  set inverted [gate inv [$net getName]_inverted [list A $net] $middle]
  gate inv $repeated [list A $inverted] $middle
  foreach iterm $loads {
    connect $iterm $repeated
  }
  note [format "repeat: %s spans %.0f um, an inverter pair at (%.0f, %.0f) drives its %d loads" \
    [$net getName] $length {*}$middle [llength $loads]]
}

note "[llength $::used] spare cells used, [expr {$spare_count - [llength $::used]}] left"

# ---------------------------------------------------------------------------
# Scan: join the new registers to the chains and keep the chains even

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [string match sg13g2_dllrq_* [[$inst getMaster] getName]]
}

# The scan element that a net feeds, through the buffers and inverter pairs
# of the shift path
proc scan_next {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && $pin_name eq "SCD"} {
        lappend found [list element $inst $inversions]
      } elseif {[is_lockup $inst] && $pin_name eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list element $inst $inversions]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [list [pin_net $inst X] $inversions]
      } elseif {[string match sg13g2_inv_* $master] && $inversions < 4} {
        lappend queue [list [pin_net $inst Y] [expr {$inversions + 1}]]
      }
    }
  }
  set even {}
  foreach entry $found {
    if {[lindex $entry 2] % 2 == 0} {
      lappend even [lrange $entry 0 1]
    }
  }
  if {[llength $even] != 1} {
    fail "shift path from [$net getName] reaches [llength $even] scan elements"
  }
  return [lindex $even 0]
}

proc trace_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm "scan_in\\\[$index\\\]"]
  }
  set net [$bterm getNet]
  set elements {}
  while {1} {
    lassign [scan_next $net] kind object
    if {$kind eq "port"} {
      return $elements
    }
    lappend elements $object
    set net [pin_net $object Q]
    if {[llength $elements] > 10000} {
      fail "chain $index does not end"
    }
  }
}

proc clock_of {inst} {
  if {[is_lockup $inst]} {
    return [tree_root [pin_net $inst GATE_N]]
  }
  return [tree_root [pin_net $inst CLK]]
}

# Check the traced chains against the chain list of the layout
set chain_file $::env(ECO_CHAINS)
set chain_text [split [string trim [read [set handle [open $chain_file]]]] "\n"]
close $handle
set listed {}
set headers {}
foreach line $chain_text {
  if {[regexp {^chain (\d+): } $line -> index]} {
    lappend headers $line
    dict set listed $index {}
  } elseif {[string trim $line] ne ""} {
    dict lappend listed $index [string trim $line]
  }
}
set chain_count [dict size $listed]
for {set index 0} {$index < $chain_count} {incr index} {
  set chains($index) [trace_chain $index]
  set names {}
  foreach inst $chains($index) {
    if {[is_scan_flop $inst]} {
      lappend names [$inst getName]
    }
  }
  if {$names ne [dict get $listed $index]} {
    fail "chain $index of the layout differs from $chain_file"
  }
}
note "$chain_count chains traced and equal to the chain list"

proc flop_count {index} {
  set count 0
  foreach inst $::chains($index) {
    if {[is_scan_flop $inst]} {
      incr count
    }
  }
  return $count
}

# Places and clocks of the chain elements, looked up once
array set ::place_of {}
array set ::clock_of {}
proc element_place {inst} {
  if {![info exists ::place_of($inst)]} {
    set ::place_of($inst) [location $inst]
  }
  return $::place_of($inst)
}
proc element_clock {inst} {
  if {![info exists ::clock_of($inst)]} {
    set ::clock_of($inst) [clock_of $inst]
  }
  return $::clock_of($inst)
}

# Best place in one chain for a flop at a place on a clock: after a flop
# whose successor is a flop of the same clock; returns the position and the
# wire it adds, or nothing
proc insertion_point {index clock place} {
  set best {}
  set best_distance {}
  set elements $::chains($index)
  for {set position 0} {$position < [llength $elements] - 1} {incr position} {
    set before [lindex $elements $position]
    set after [lindex $elements [expr {$position + 1}]]
    if {![is_scan_flop $before] || ![is_scan_flop $after]} {
      continue
    }
    set d [expr {[distance [element_place $before] $place] + [distance [element_place $after] $place]}]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    if {[element_clock $before] ne $clock || [element_clock $after] ne $clock} {
      continue
    }
    set best [list $position $d]
    set best_distance $d
  }
  return $best
}

# Best flop to move from one chain into another: inside a segment of one
# clock, no synchronizer stage and no new register; returns the flop, its
# position in the other chain and the wire it adds, or nothing
proc move_choice {from to} {
  set best {}
  set elements $::chains($from)
  for {set position 1} {$position < [llength $elements] - 1} {incr position} {
    set inst [lindex $elements $position]
    if {![is_scan_flop $inst] || [lsearch -exact $::new_flops $inst] >= 0
        || [string match *sync* [$inst getName]] || [string match *first_stage* [$inst getName]]} {
      continue
    }
    set before [lindex $elements [expr {$position - 1}]]
    set after [lindex $elements [expr {$position + 1}]]
    if {![is_scan_flop $before] || ![is_scan_flop $after]} {
      continue
    }
    set clock [element_clock $inst]
    if {[element_clock $before] ne $clock || [element_clock $after] ne $clock} {
      continue
    }
    set point [insertion_point $to $clock [element_place $inst]]
    if {$point ne "" && ($best eq "" || [lindex $point 1] < [lindex $best 2])} {
      set best [list $inst [lindex $point 0] [lindex $point 1]]
    }
  }
  return $best
}

proc insert_flop {inst index position} {
  set after [lindex $::chains($index) [expr {$position + 1}]]
  connect [pin $inst SCD] [pin_net $after SCD]
  connect [pin $after SCD] [pin_net $inst Q]
  set ::chains($index) [linsert $::chains($index) [expr {$position + 1}] $inst]
  note "scan: [$inst getName] joins chain $index after [[lindex $::chains($index) $position] getName]"
}

proc remove_flop {inst index} {
  set position [lsearch -exact $::chains($index) $inst]
  set after [lindex $::chains($index) [expr {$position + 1}]]
  connect [pin $after SCD] [pin_net $inst SCD]
  set ::chains($index) [lreplace $::chains($index) $position $position]
  note "scan: [$inst getName] leaves chain $index"
}

proc chain_counts {} {
  set counts {}
  for {set index 0} {$index < $::chain_count} {incr index} {
    lappend counts [flop_count $index]
  }
  return $counts
}

set ::new_flops {}
foreach entry $::new_registers {
  lappend ::new_flops [lindex $entry 0]
}

# Each new register can join the chains that have a segment of its clock.
# Registers that only one chain takes join it first.
set free_flops {}
foreach inst $::new_flops {
  set costs {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set point [insertion_point $index [clock_of $inst] [location $inst]]
    if {$point ne ""} {
      dict set costs $index $point
    }
  }
  if {[dict size $costs] == 0} {
    fail "no chain has a segment for [$inst getName]"
  } elseif {[dict size $costs] == 1} {
    set index [lindex [dict keys $costs] 0]
    insert_flop $inst $index [lindex [dict get $costs $index] 0]
  } else {
    lappend free_flops [list $inst $costs]
  }
}

# The others join chains so that the moves that even the chains out, from
# the longest chain into the short ones, add the least wire
set counts [chain_counts]
set total [expr {[tcl::mathop::+ {*}$counts] + [llength $free_flops]}]
set target [expr {$total / $chain_count}]
set longest [lindex [lsort -integer -index 1 -decreasing [lmap index [lsearch -all $counts *] count $counts {list $index $count}]] 0 0]
array set move_cost {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index != $longest} {
    set choice [move_choice $longest $index]
    set move_cost($index) [expr {$choice eq "" ? 1e9 : [lindex $choice 2]}]
  }
}
proc best_assignment {flops used counts target longest} {
  if {[llength $flops] == 0} {
    set cost 0.0
    set excess [expr {[lindex $counts $longest] - $target}]
    foreach index [lsearch -all $counts *] {
      set short [expr {$target - [lindex $counts $index]}]
      if {$index == $longest || $short <= 0} {
        continue
      }
      if {$short > 1} {
        return {1e18 {}}
      }
      set cost [expr {$cost + $::move_cost($index)}]
      incr excess -1
    }
    return [list [expr {$excess > 1 ? 1e18 : $cost}] {}]
  }
  lassign [lindex $flops 0] inst costs
  set best [list 1e18 {}]
  dict for {index point} $costs {
    if {$index in $used || $index == $longest} {
      continue
    }
    set next [lreplace $counts $index $index [expr {[lindex $counts $index] + 1}]]
    lassign [best_assignment [lrange $flops 1 end] [concat $used $index] $next $target $longest] cost rest
    set cost [expr {$cost + [lindex $point 1]}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost [concat [list [list $inst $index]] $rest]]
    }
  }
  return $best
}
lassign [best_assignment $free_flops {} $counts $target $longest] cost assignment
if {$cost >= 1e18} {
  fail "no assignment of the new registers evens the chains out"
}
foreach entry $assignment {
  lassign $entry inst index
  insert_flop $inst $index [lindex [insertion_point $index [clock_of $inst] [location $inst]] 0]
}
note [format "scan: registers and moves add %.0f um of shift wire" $cost]

# Move one flop from the longest chain into each chain that is short
foreach count [chain_counts] index [lsearch -all [chain_counts] *] {
  if {$index != $longest && $count < $target} {
    lassign [move_choice $longest $index] inst position
    remove_flop $inst $longest
    insert_flop $inst $index [lindex [insertion_point $index [element_clock $inst] [element_place $inst]] 0]
  }
}
set counts [chain_counts]
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
  fail "the chains hold $counts flops"
}

# Write the chain list of the ECO and check it against a fresh trace
set handle [open $out/scan_chains.txt w]
foreach header $headers {
  regexp {^chain (\d+): (scan_in\S+ -> scan_out\S+), \d+ flops, (\d+) lockup latches, (clocks .*)$} $header -> index ports latches clocks
  set traced [trace_chain $index]
  if {$traced ne $chains($index)} {
    fail "chain $index traces otherwise than it was stitched"
  }
  puts $handle "chain $index: $ports, [flop_count $index] flops, $latches lockup latches, $clocks"
  foreach inst $traced {
    if {[is_scan_flop $inst]} {
      puts $handle "  [$inst getName]"
    }
  }
}
close $handle
for {set index 0} {$index < $chain_count} {incr index} {
  note "chain $index: [flop_count $index] flops"
}

# ---------------------------------------------------------------------------
# Take the wires off the nets whose pins changed, and write the edited
# layout for the route that holds every other net
set routed {}
foreach net $::touched {
  if {[$net isSpecial]} {
    fail "special net [$net getName] was touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed [$net getName]
}
set handle [open $out/route_nets.txt w]
puts $handle [join [lsort $routed] "\n"]
close $handle
note "[llength $routed] nets to route"
write_def $out/edited.def
write_sdc -no_timestamp $out/edited.sdc
close $log
