source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set corners {slow fast}
foreach corner $corners {
  if { $corner ni [sta::scenes] } {
    utl::error FLW 800 "corner $corner is not defined (CORNERS is '[sta::scenes]')"
  }
}

# Extraction orders the wires of the session it runs in, which drops their patch shapes
# and leaves the router unable to read them (checkConnectivity breaks, then a crash). Each
# extraction therefore runs in a session of its own on a written database.
proc read_extracted { database name } {
  set spef $::env(OBJECTS_DIR)/eco_$name.spef
  set script $::env(OBJECTS_DIR)/eco_extract_$name.tcl
  file delete $spef
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# worst slack at each corner and the design rule counts
proc eco_figures { name } {
  set figures [dict create]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set slack [sta::worst_slack_scene $scene $side]
      # an unconstrained corner reads as an infinite slack
      if { abs($slack) >= 1.0 } {
        utl::error FLW 801 "$name: no $check path is timed at the $corner corner"
      }
      dict set figures "$corner $check" [format %.1f [sta::time_sta_ui $slack]]
    }
  }

  # The counts below crash OpenSTA until a check report has built the fanout checks.
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/eco_checks_$name.rpt
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb before

# The block's SDC finds its port budgets from the built tree, so it is read once the
# extracted parasitics are in.
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]

set before [eco_figures before]
set ::slack_stage "eco, before"
source flow/slack_report.tcl

# master, place and connections of every cell, to find what the repairs changed
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

remove_fillers
set original [cell_states $block]

# repair
global_route -start_incremental
repair_design -verbose
# On a routed database the resizer rebuffers along global routes rebuilt from the stored
# guides, and one of them broke (RSZ-0074), so setup is repaired without new buffers.
repair_timing -setup -setup_margin 0 -skip_buffering -verbose
source flow/hold_repair.tcl
repair_hold_with_delay_cells $::env(ECO_HOLD_MARGIN)

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name] } {
    continue
  }
  if { [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# A new cell that abutted a routed one left that cell's pin without an access point
# (DRT-1231 in route-4), so the masters of the new cells keep a site clear on either
# side. Every other cell is locked here and does not move.
set new_masters {}
foreach inst [$block getInsts] {
  if { ![dict exists $original [$inst getName]] } {
    lappend new_masters [[$inst getMaster] getName]
  }
}
set new_masters [lsort -unique $new_masters]
if { [llength $new_masters] > 0 } {
  set_placement_padding -masters $new_masters -left 1 -right 1
}
detailed_placement

# the placed cells of those masters abut their neighbours, so the check runs without it
if { [llength $new_masters] > 0 } {
  set_placement_padding -masters $new_masters -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on every cell that was added, removed, resized, moved or reconnected
set placed [cell_states $block]
set added 0
set removed 0
set resized 0
set touched [dict create]
dict for {name state} $placed {
  if { [dict exists $original $name] } {
    set old [dict get $original $name]
    if { $state eq $old } {
      continue
    }
    if { [lindex $state 0] ne [lindex $old 0] } {
      incr resized
    }
    foreach {pin net} [lindex $old 3] {
      dict set touched $net 1
    }
  } else {
    incr added
  }
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}
dict for {name state} $original {
  if { ![dict exists $placed $name] } {
    incr removed
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    lappend rerouted $net
  }
}
utl::info FLW 802 "$added cells added, $removed removed, $resized resized,\
  [llength $rerouted] nets to route again"

foreach net $rerouted {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
# The tree's nets carry the platform's non-default rule (double spacing). With it, every
# pass of the incremental router re-examined their existing wires beside the supply rails
# and reported M1 and M2 spacing there, nowhere near a new cell (runs eco-2 and eco-3:
# 1,440 violations, all on such nets). Their wires are already routed and stay as they
# are, so the rule is taken off before routing again: eco-3 then left 76 ordinary
# violations after the first pass.
set cleared_rules 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared_rules
  }
}
utl::info FLW 817 "non-default rules taken off $cleared_rules nets before routing again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# detailed route, with the arguments of the flow's own routing step
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append arguments " -verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend arguments -drc_report_iter_step 5
}
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log] $arguments]

# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO
# did not touch. That net's wire is destroyed as well and the routing is run again.
proc route_eco { arguments } {
  set block [ord::get_db_block]
  set cleared {}
  while { 1 } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$arguments } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return $cleared
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if { [llength $pins] == 0 } {
      error $message
    }
    foreach {match pin} $pins {
      if { [string match PIN/* $pin] } {
        set term [$block findBTerm [string range $pin 4 end]]
      } else {
        set term [$block findITerm $pin]
      }
      if { $term eq "NULL" || [$term getNet] eq "NULL" } {
        utl::error FLW 803 "DRT-1231 names pin $pin, which has no net in the block"
      }
      set net [$term getNet]
      if { [$net getName] in $cleared } {
        utl::error FLW 804 "DRT-1231 again on $pin after its net [$net getName] was cleared"
      }
      lappend cleared [$net getName]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    utl::warn FLW 805 "DRT-1231 on [expr { [llength $pins] / 2 }] pins, wires of\
      [llength $cleared] nets cleared in all, routing again"
  }
}

set cleared {}
set antennas 0
if { [llength $rerouted] > 0 } {
  set cleared [route_eco $arguments]
  if {
    !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) &&
    [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]
  } {
    set iterations 1
    if { [repair_antennas] } {
      lappend cleared {*}[route_eco $arguments]
    }
    while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      lappend cleared {*}[route_eco $arguments]
      incr iterations
    }
  }
  set violations [drt::detailed_route_num_drvs]
  if { $violations != 0 } {
    utl::error FLW 806 "detailed routing of the ECO ends with $violations violations\
      (eco_drc.rpt)"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  if { ![design_is_routed] } {
    utl::error FLW 807 "the ECO leaves nets unrouted"
  }
} else {
  utl::info FLW 808 "no cell changed, the routing is kept as it was"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set database $::env(RESULTS_DIR)/5_4_eco.odb
write_db $database
read_extracted $database after
set after [eco_figures after]
set ::slack_stage "eco, after"
source flow/slack_report.tcl

# report
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "ECO on 5_3_fillcell.odb, hold repaired to $::env(ECO_HOLD_MARGIN) ps and setup to\
  0 ps, extracted parasitics at each corner (ps)"
puts $report ""
puts $report [format "%-34s %10s %10s" "" before after]
foreach corner $corners {
  foreach check {setup hold} {
    puts $report [format "%-34s %10s %10s" "$corner, worst $check slack" \
      [dict get $before "$corner $check"] [dict get $after "$corner $check"]]
  }
}
foreach check {slew capacitance fanout} {
  puts $report [format "%-34s %10d %10d" "max $check violations" \
    [dict get $before $check] [dict get $after $check]]
}
puts $report ""
set counts [list "cells added" $added "cells removed" $removed "cells resized" $resized \
  "nets rerouted" [llength $rerouted]]
if { [llength $rerouted] > 0 } {
  lappend counts "nets rerouted after DRT-1231" [llength [lsort -unique $cleared]] \
    "router violations after" $violations "antenna violations after" $antennas
} else {
  lappend counts "router violations after" "not routed again (no cell changed)"
}
foreach {label value} $counts {
  puts $report [format "%-34s %s" $label $value]
}
close $report

file rename -force $database $::env(RESULTS_DIR)/5_route.odb
