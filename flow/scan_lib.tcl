source flow/hierarchy.tcl

# bands in alternating direction
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { int([ord::dbu_to_microns $y] / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# a chain must not end on a synchronizer's first stage, whose output would then reach a
# port, so a synchronizer register at the end trades places with the last other one
proc end_clear_of { chain prefixes } {
  set last [expr { [llength $chain] - 1 }]
  if { ![inside_any [[lindex $chain $last] getName] $prefixes] } {
    return $chain
  }
  for { set i [expr { $last - 1 }] } { $i >= 0 } { incr i -1 } {
    if { ![inside_any [[lindex $chain $i] getName] $prefixes] } {
      set moved [lindex $chain $i]
      return [linsert [lreplace $chain $i $i] end $moved]
    }
  }
  return $chain
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties the scan outputs low, so when the port moves to the last QN net the cells
# that drove its old net are removed with whatever they alone fed
proc remove_undriven_logic { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] ne "NULL" } {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_undriven_logic $input
  }
}

# SDFH has only QN, so the data inverts at every stage of a chain
proc stitch { chain index } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old ne "NULL" } {
    remove_undriven_logic $old
  }
}

# scan flip-flops by clock, ring_clk first
proc scan_registers_by_clock {} {
  set ring_registers [dict create]
  foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_registers [sta::sta_to_db_inst $cell] 1
  }
  set core_registers {}
  set ring_registers_found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $ring_registers $inst] } {
      lappend ring_registers_found $inst
    } else {
      lappend core_registers $inst
    }
  }
  return [list $ring_registers_found $core_registers]
}

# chains 0 to 6 on clk, chain 7 on ring_clk
proc stitch_chains { core_registers ring_chain synchronizers join_command } {
  set chains 7
  set total [llength $core_registers]
  set file [open $::env(RESULTS_DIR)/rast_scan_chains.txt w]
  for { set index 0 } { $index < $chains } { incr index } {
    set first [expr { $index * $total / $chains }]
    set last [expr { ($index + 1) * $total / $chains - 1 }]
    set chain [end_clear_of [lrange $core_registers $first $last] $synchronizers]
    $join_command $chain $index
    puts $file "chain $index clk [llength $chain] [join [lmap inst $chain { $inst getName }]]"
    utl::info FLW 750 "scan chain $index on clk: [llength $chain] registers"
  }
  set ring_chain [end_clear_of $ring_chain $synchronizers]
  $join_command $ring_chain 7
  puts $file "chain 7 ring_clk [llength $ring_chain] [join [lmap inst $ring_chain { $inst getName }]]"
  close $file
  utl::info FLW 751 "scan chain 7 on ring_clk: [llength $ring_chain] registers"
}
