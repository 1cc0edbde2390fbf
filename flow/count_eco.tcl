source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(COUNT_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco_lib.tcl
set eco_name "count ECO"
read_synthesized $::env(COUNT_SYNTH_NETLIST)
read_chains $::env(COUNT_START_CHAINS)
eco_start

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# nets reached from a root through buffers and inverters, each with its polarity (1 inverted)
proc polarity_tree { root } {
  set tree [dict create [$root getName] 0]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set polarity [dict get $tree [$net getName]]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if { ![is_buffer $inst] && ![is_inverter $inst] } {
        continue
      }
      set next [output_net $inst]
      if { $next eq "NULL" || [dict exists $tree [$next getName]] } {
        continue
      }
      dict set tree [$next getName] [expr { $polarity ^ [is_inverter $inst] }]
      lappend queue $next
    }
  }
  return $tree
}

# the net of a tree with the given polarity and room for another sink, nearest to a place
proc tree_net { tree polarity place } {
  set best ""
  set best_distance ""
  dict for {name net_polarity} $tree {
    set net [$::block findNet $name]
    if { $net_polarity != $polarity || [llength [sinks $net]] >= 24 } {
      continue
    }
    foreach iterm [sinks $net] {
      set d [distance $place [location [$iterm getInst]]]
      if { $best eq "" || $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 930 "count ECO: no net of polarity $polarity with room for another sink"
  }
  return $best
}

# the registers that a cell's output reaches through logic
proc reached_registers { inst } {
  set found [dict create]
  set seen [dict create]
  set queue [list [output_net $inst]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [sinks $net] {
      set sink [$iterm getInst]
      if { [[$sink getMaster] isSequential] || [[$sink getMaster] isBlock] } {
        dict set found [$sink getName] 1
      } else {
        lappend queue [output_net $sink]
      }
    }
  }
  return [dict keys $found]
}

proc check_sinks { net } {
  if { [llength [sinks $net]] > 24 } {
    utl::error FLW 931 "count ECO: [$net getName] drives [llength [sinks $net]] sinks"
  }
}

# Gray count: held while the delayed core reset is high
# The Gray register's next state was the Gray code gated by the core reset. The gate's reset
# input moves to the delayed reset, and an AO21 at the D pin holds the register.
set gray {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend gray [find_register "u_cfg_cdc/tile_count_gray\\\[$bit\\\]"]
}
set gray_place [centroid $gray]
set delayed [add_register {u_cfg_cdc/rst_delayed$_DFF_P_} $gray_place]
set reset_tree [polarity_tree [$block findNet core_rst]]
connect $delayed D [tree_net $reset_tree 0 $gray_place]
set delayed_n [pin_net $delayed QN]
set delayed_true [add_net u_cfg_cdc/rst_delayed]
set cell [add_cell u_cfg_cdc/rst_delayed_inverter INVx2_ASAP7_75t_L $gray_place]
connect $cell A $delayed_n
connect $cell Y $delayed_true
set delayed_nets [list $delayed_true $delayed_n]

set rewired {}
foreach register $gray {
  set bit [lsearch -exact $gray $register]
  set place [location $register]

  # the gate behind the D pin, past the hold buffers
  set data [pin_net $register D]
  set gate [driver $data]
  set path [list $register]
  while { $gate ne "NULL" && [is_buffer $gate] } {
    lappend path $gate
    set gate [driver [pin_net $gate A]]
  }
  if { $gate eq "NULL" || [[$gate getMaster] isSequential] } {
    utl::error FLW 932 "count ECO: no gate drives the D pin of [$register getName]"
  }
  set reset_pins {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
         [dict exists $reset_tree [[$iterm getNet] getName]] } {
      lappend reset_pins $iterm
    }
  }
  if { [llength $reset_pins] != 1 } {
    utl::error FLW 933 "count ECO: [$gate getName] has [llength $reset_pins] core reset inputs"
  }
  set reset_pin [lindex $reset_pins 0]
  set polarity [dict get $reset_tree [[$reset_pin getNet] getName]]

  # A gate that drives more than this path (the count's own next state) stays as it is,
  # and a copy of it with the delayed reset serves the Gray register.
  set exclusive [expr { [reached_registers $gate] eq [list [$register getName]] }]
  if { $exclusive } {
    connect $gate [[$reset_pin getMTerm] getName] [lindex $delayed_nets $polarity]
    set next $data
    lappend rewired "[$gate getName] [[$reset_pin getMTerm] getName]"
  } else {
    set copy [add_cell "u_cfg_cdc/gray_next_$bit" [[$gate getMaster] getName] $place]
    foreach iterm [$gate getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isOutputSignal] } {
        set output_pin $pin
      } elseif { $iterm eq $reset_pin } {
        connect $copy $pin [lindex $delayed_nets $polarity]
      } else {
        connect $copy $pin [$iterm getNet]
      }
    }
    set copy_out [add_net "u_cfg_cdc/gray_copy_$bit"]
    connect $copy $output_pin $copy_out

    # hold buffers of this path stay in it
    if { [llength $path] > 1 } {
      connect [lindex $path end] A $copy_out
      set next $data
    } else {
      set next $copy_out
    }
    lappend rewired "[$copy getName] copy of [$gate getName]"
  }

  # the register's own value, from the inverter on its output
  set value ""
  foreach iterm [sinks [pin_net $register QN]] {
    if { [is_inverter [$iterm getInst]] } {
      set value [output_net [$iterm getInst]]
      break
    }
  }
  if { $value eq "" } {
    utl::error FLW 934 "count ECO: no inverter on the output of [$register getName]"
  }
  set held [add_net "u_cfg_cdc/gray_held_$bit"]
  set cell [add_cell "u_cfg_cdc/gray_hold_$bit" AO21x1_ASAP7_75t_L $place]
  connect $cell A1 $delayed_true
  connect $cell A2 $value
  connect $cell B $next
  connect $cell Y $held
  connect $register D $held
}
foreach net $delayed_nets {
  check_sinks $net
}

# ring copy: loads whenever two samples agree, held after a ring reset that ends during a
# core reset until the core is seen out of reset
# The copy's enable took the synchronized core_in_reset through logic of its own. That logic
# now takes the hold register instead, of the same polarity.
set copies {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend copies [find_register "u_ring/count_copy\\\[$bit\\\]"]
}
set copy_names [lsort [lmap register $copies { $register getName }]]
set status [find_register {u_ring/u_status_sync/data_out\[3\]}]
set status_tree [polarity_tree [pin_net $status QN]]
proc copy_only { inst } {
  set reached [reached_registers $inst]
  return [expr { [llength $reached] > 0 &&
    [lsort -unique [concat $reached $::copy_names]] eq $::copy_names }]
}
set enable_pins {}
dict for {name polarity} $status_tree {
  set net [$block findNet $name]
  set source [driver $net]
  if { $source ne $status && [copy_only $source] } {
    continue
  }
  foreach iterm [sinks $net] {
    if { [copy_only [$iterm getInst]] } {
      lappend enable_pins [list $iterm $polarity]
    }
  }
}
if { [llength $enable_pins] != 1 } {
  utl::error FLW 935 "count ECO: [llength $enable_pins] pins take core_in_reset into the copy's enable"
}
lassign [lindex $enable_pins 0] enable_pin enable_polarity

set copy_place [centroid $copies]
set hold [add_register {u_ring/count_hold$_SDFFCE_PN0P_} $copy_place]
set hold_n [pin_net $hold QN]
set hold_true [add_net u_ring/count_hold]
set cell [add_cell u_ring/count_hold_inverter INVx1_ASAP7_75t_L $copy_place]
connect $cell A $hold_n
connect $cell Y $hold_true

# The status register's output net is inverted, so polarity 1 in its tree is core_in_reset
# itself.
connect [$enable_pin getInst] [[$enable_pin getMTerm] getName] \
  [expr { $enable_polarity ? $hold_true : $hold_n }]
lappend rewired "[[$enable_pin getInst] getName] [[$enable_pin getMTerm] getName]"

# next state: the core reset level during a ring reset, cleared once core_in_reset is low
set ring_reset_tree [polarity_tree [$block findNet ring_rst]]
set hold_next [add_net u_ring/count_hold_next]
set cell [add_cell u_ring/count_hold_next_gate OA21x2_ASAP7_75t_L $copy_place]
connect $cell A1 [tree_net $ring_reset_tree 0 $copy_place]
connect $cell A2 $hold_true
connect $cell B [tree_net $status_tree 1 $copy_place]
connect $cell Y $hold_next
connect $hold D $hold_next

# A net named like a cell makes the SPEF's node names (net:index) read as that cell's pins,
# and STA then drops the net's parasitics.
foreach inst $added {
  if { [$block findNet [$inst getName]] ne "NULL" } {
    utl::error FLW 936 "count ECO: a net is named like the new cell [$inst getName]"
  }
}
foreach name [dict keys $changed] {
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 936 "count ECO: the net $name is named like a cell"
  }
}

# scan: each new register joins the chain of its clock nearest to it
join_chain $delayed clk
join_chain $hold ring_clk

eco_place

eco_paths count_eco
eco_route count_eco
eco_chains
eco_report count_eco $::env(COUNT_START)
set report [open $::env(REPORTS_DIR)/count_eco.rpt a]
puts $report ""
foreach entry $rewired {
  puts $report "rewired: $entry"
}
close $report
