proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 900 "$::eco_name: no instance $name in the start database"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 901 "$::eco_name: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net { inst pin } {
  set net [[find_iterm $inst $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 902 "$::eco_name: pin $pin of [$inst getName] has no net"
  }
  return $net
}

# the one register whose name, without the synthesis suffix, is given
proc find_register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isSequential] && [string first "$name\$" [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 903 "$::eco_name: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc centroid { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# added cells, each with the place it is put at before legalization
set added {}
proc add_cell { name master_name place } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 904 "$::eco_name: no master $master_name"
  }
  if { [$::block findInst $name] ne "NULL" } {
    utl::error FLW 905 "$::eco_name: an instance named $name is already placed"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 906 "$::eco_name: a net named $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# nets whose pins change, to be routed again
set changed [dict create]
proc connect { inst pin net } {
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

# Names and clocks of new registers are those that synthesis of the patched RTL gives
# them; each is checked against that netlist here.
proc read_synthesized { file } {
  set ::synthesized [read [open $file]]
}

# clock net of a register in the synthesized netlist, as a net name of the flat database
proc synthesized_clock { name } {
  set slash [string first / $name]
  set scope [string range $name 0 [expr { $slash - 1 }]]
  set local [string map {\\ ""} [string range $name [expr { $slash + 1 }] end]]
  set start [string first "\$rast.$scope (" $::synthesized]
  set end [string first "\nendmodule" $::synthesized $start]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 907 "$::eco_name: no module for $scope in the synthesized netlist"
  }
  set module [string range $::synthesized $start $end]
  set at [string first "\\$local " $module]
  if { $at < 0 } {
    utl::error FLW 908 "$::eco_name: synthesis of the patched RTL has no register $name"
  }
  if { ![regexp {\.CLK\(([^)]+)\)} [string range $module $at [expr { $at + 400 }]] -> clock] } {
    utl::error FLW 909 "$::eco_name: no clock pin on $name in the synthesized netlist"
  }
  set clock [string trim $clock]
  set header [string range $module 0 [string first ";" $module]]
  regexp {\(([^)]*)\)} $header -> ports
  if { $clock ni [lmap port [split $ports ,] { string trim $port }] } {
    return "$scope/$clock"
  }

  # a port: the net that the top connects to it
  if { ![regexp -indices "\\\$rast\\.$scope +$scope \\(" $::synthesized instance] } {
    utl::error FLW 921 "$::eco_name: no instance $scope at the top"
  }
  set instance [lindex $instance 0]
  set connections [string range $::synthesized $instance \
    [string first ");" $::synthesized $instance]]
  if { ![regexp "\\.$clock\\((\[^)\]+)\\)" $connections -> top_net] } {
    utl::error FLW 910 "$::eco_name: port $clock of $scope is not connected at the top"
  }
  return [string trim $top_net]
}

# A clock net's leaves are the nets of its tree that reach flip-flop clock pins through
# buffers and inverters only. A clock gate starts a tree of its own and is no leaf: the
# trunk nets that feed the gates are clocked about 90 ps earlier than the leaves (run
# eco-7).
proc clock_leaves { root_name } {
  set root [$::block findNet $root_name]
  if { $root eq "NULL" } {
    utl::error FLW 911 "$::eco_name: no clock net $root_name in the start database"
  }
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set registers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers $inst
      } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if { [llength $registers] > 0 } {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# the leaf with a register closest to the place
proc nearest_leaf { root_name place } {
  set best ""
  set best_distance ""
  foreach leaf [clock_leaves $root_name] {
    lassign $leaf net registers
    foreach register $registers {
      set d [distance $place [location $register]]
      if { $best eq "" || $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 912 "$::eco_name: the tree of $root_name reaches no register"
  }
  return $best
}

# scan chains of the start, by clock
proc read_chains { file } {
  global chains chain_of
  set chains {}
  set chain_of [dict create]
  set chain_file [open $file]
  while { [gets $chain_file line] >= 0 } {
    set fields [split [string trim $line] " "]
    lassign $fields word index clock length
    set flops [lrange $fields 4 end]
    if { $word ne "chain" || [llength $flops] != $length } {
      utl::error FLW 913 "$::eco_name: cannot read the chain list line '[string range $line 0 60]'"
    }
    lappend chains [list $index $clock $flops]
    foreach flop $flops {
      dict set chain_of $flop [list $index $clock]
    }
  }
  close $chain_file
}

# A new register joins the chain of its clock that passes nearest, just ahead of the
# nearest register: it takes that register's scan input and scan enable and drives its
# scan input.
set joins {}
proc join_chain { inst clock } {
  set place [location $inst]
  set best ""
  set best_distance ""
  dict for {flop where} $::chain_of {
    if { [lindex $where 1] ne $clock } {
      continue
    }
    set next [$::block findInst $flop]
    if { $next eq "NULL" } {
      utl::error FLW 914 "$::eco_name: chain register $flop is not in the database"
    }
    set d [distance $place [location $next]]
    if { $best eq "" || $d < $best_distance } {
      set best $next
      set best_distance $d
    }
  }
  set scan_in [pin_net $best SI]
  connect $inst SI $scan_in
  connect $best SI [pin_net $inst QN]
  connect $inst SE [scan_enable_net $place]
  lappend ::joins [list [$inst getName] [$best getName]]
}

# the scan enable net of the nearest register whose net has room for one more sink
proc scan_enable_net { place } {
  set best ""
  set best_distance ""
  foreach inst [$::block getInsts] {
    set pin [$inst findITerm SE]
    if { ![[$inst getMaster] isSequential] || $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    set net [$pin getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr sinks
      }
    }
    set d [distance $place [location $inst]]
    if { $sinks < 24 && ($best eq "" || $d < $best_distance) } {
      set best $net
      set best_distance $d
    }
  }
  if { $best eq "" } {
    utl::error FLW 922 "$::eco_name: no scan enable net with room for another sink"
  }
  return $best
}

proc add_register { name place } {
  set clock [synthesized_clock $name]
  set leaf [nearest_leaf $clock $place]
  set inst [add_cell $name SDFHx1_ASAP7_75t_L $place]
  connect $inst CLK $leaf
  set output [add_net "$name.QN"]
  connect $inst QN $output
  utl::info FLW 920 "$::eco_name: $name on clock $clock, leaf [$leaf getName]"
  return $inst
}

# start: fillers out, every cell and its place recorded, incremental routing begun
proc eco_start {} {
  global block start_nets start_cells fillers original
  set start_nets [llength [$block getNets]]
  set start_cells [llength [$block getInsts]]
  remove_fillers
  set fillers [expr { $start_cells - [llength [$block getInsts]] }]
  set original [dict create]
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [location $inst]]
  }
  global_route -start_incremental
}

# placement: the new cells go to free sites near their places, every other cell is locked
proc eco_place {} {
  global block added original moved removed
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set new_masters [lsort -unique [lmap inst $added { [$inst getMaster] getName }]]
  set_placement_padding -masters $new_masters -left 1 -right 1
  detailed_placement
  set_placement_padding -masters $new_masters -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  set removed 0
  dict for {name state} $original {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      incr removed
    } elseif { [location $inst] ne [lindex $state 1] || [[$inst getMaster] getName] ne [lindex $state 0] } {
      incr moved
    }
  }
  if { $moved != 0 || $removed != 0 } {
    utl::error FLW 915 "$::eco_name: $moved start cells moved or resized and $removed removed"
  }
}

# new paths, placed, with the start's routing and placement estimates for the new nets
proc eco_paths { prefix } {
  global added
  set ::clock_tree_built 1
  source $::env(RAST_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set report $::env(REPORTS_DIR)/${prefix}_placed.rpt
  set cells [get_cells [lmap inst $added { $inst getName }]]
  foreach corner {slow fast} side {max min} {
    report_checks -through $cells -path_delay $side -scene $corner -group_path_count 5 \
      -format end >> $report
  }
  report_checks -through $cells -path_delay max -scene slow -fields {fanout cap slew} >> $report
}

# the changed nets routed again
proc eco_route { prefix } {
  global block db changed ruled_nets violations antennas
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  # The start's post-route stage took the tree's rule (double width and spacing) off every
  # clock net, so a new wire could take the next track beside the clk root (run eco-8: a
  # ring_clk leaf on 29 um of M4 beside it, 2.56 fF). Here the clock nets routed again get
  # the tree's rule, and the two port nets, whose wires stay, get its spacing on M4 to M7
  # only: on M1 to M3 the router would judge their kept pin connections beside the rails
  # against the rule (runs eco-2 and eco-3).
  set tree_rule [$block findNonDefaultRule CTS_NDR_0]
  if { $tree_rule eq "NULL" } {
    utl::error FLW 923 "$::eco_name: the start has no clock tree rule CTS_NDR_0"
  }
  # a later ECO finds the port rule in its start
  set root_rule [$block findNonDefaultRule tone_clock_root]
  if { $root_rule eq "NULL" } {
    set root_rule [odb::dbTechNonDefaultRule_create $block tone_clock_root]
    foreach layer [[$db getTech] getLayers] {
      if { [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7 } {
        continue
      }
      set layer_rule [odb::dbTechLayerRule_create $root_rule $layer]
      set tree_layer_rule [$tree_rule getLayerRule $layer]
      if { [$layer getRoutingLevel] >= 4 && $tree_layer_rule ne "NULL" } {
        $layer_rule setWidth [$tree_layer_rule getWidth]
        $layer_rule setSpacing [$tree_layer_rule getSpacing]
      } else {
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  set ruled_nets {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if { [$net getSigType] eq "CLOCK" } {
      $net setNonDefaultRule $tree_rule
      lappend ruled_nets "$name tree"
    }
  }
  foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    if { [dict exists $changed [$net getName]] } {
      utl::error FLW 924 "$::eco_name: the port net of $port is routed again"
    }
    $net setNonDefaultRule $root_rule
    lappend ruled_nets "[$net getName] root"
  }
  utl::info FLW 925 "$::eco_name: spacing rules on [join $ruled_nets {, }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${prefix}_congestion.rpt

  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append arguments " -verbose 1 -drc_report_iter_step 5"
  set arguments [concat [list -output_drc $::env(REPORTS_DIR)/${prefix}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${prefix}_maze.log] $arguments]
  detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  if { $violations != 0 } {
    utl::error FLW 916 "$::eco_name: detailed routing ends with $violations violations (${prefix}_drc.rpt)"
  }
  if { ![design_is_routed] } {
    utl::error FLW 917 "$::eco_name: nets are left unrouted"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${prefix}_antennas.log]

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}

# scan chains, traced from the scan inputs through buffers to each register's scan input
proc scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found $inst
    } elseif { [regexp {^(BUF|HB|INV)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[scan_next [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc eco_chains {} {
  global block chains
  set chain_list [open $::env(RESULTS_DIR)/rast_scan_chains.txt w]
  foreach chain $chains {
    lassign $chain index clock flops
    set port [$block findBTerm "scan_in\[$index\]"]
    if { $port eq "NULL" } {
      utl::error FLW 918 "$::eco_name: no port scan_in\[$index\]"
    }
    set traced {}
    set next [scan_next [$port getNet]]
    while { [llength $next] == 1 } {
      set flop [lindex $next 0]
      lappend traced [$flop getName]
      set next [scan_next [[$flop findITerm QN] getNet]]
    }
    if { [llength $next] > 1 || [llength $traced] < [llength $flops] } {
      utl::error FLW 919 "$::eco_name: chain $index does not trace from scan_in\[$index\]"
    }
    puts $chain_list "chain $index $clock [llength $traced] [join $traced " "]"
  }
  close $chain_list
}

proc eco_report { prefix start } {
  global added moved removed fillers changed start_nets violations antennas ruled_nets joins
  set kinds [dict create]
  foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
  }
  set rerouted [dict size $changed]
  set report [open $::env(REPORTS_DIR)/$prefix.rpt w]
  puts $report "$::eco_name on [file tail $start]"
  puts $report ""
  puts $report [format "%-34s %s" "cells added" [llength $added]]
  dict for {master count} $kinds {
    puts $report [format "  %-32s %d" $master $count]
  }
  puts $report [format "%-34s %d" "start cells moved or resized" $moved]
  puts $report [format "%-34s %d" "start cells removed" $removed]
  puts $report [format "%-34s %d, placed again after routing" "filler cells removed" $fillers]
  puts $report [format "%-34s %d of %d (%.2f%%)" "nets rerouted" $rerouted $start_nets \
    [expr { 100.0 * $rerouted / $start_nets }]]
  puts $report [format "%-34s %d" "router violations after" $violations]
  puts $report [format "%-34s %d" "antenna violations after" $antennas]
  puts $report ""
  foreach entry $ruled_nets {
    puts $report "spacing rule: [lindex $entry 1] rule on [lindex $entry 0]"
  }
  puts $report ""
  foreach join $joins {
    puts $report "scan: [lindex $join 0] ahead of [lindex $join 1]"
  }
  close $report
}
