source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
# the signed-off func SDC is read rather than the flow's, so that its ports and exceptions
# are checked on the placed design
utl::redirectStringBegin
read_sdc constraints/rast_func.sdc
set sdc_log [utl::redirectStringEnd]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set timing $::env(REPORTS_DIR)/place_timing.rpt
set checks $::env(REPORTS_DIR)/place_checks.rpt

# endpoint slack, slow corner
set endpoints $::env(OBJECTS_DIR)/place_endpoints.rpt
sta::redirect_file_begin $endpoints
report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -endpoint_path_count 1
sta::redirect_file_end

# slack by top-level unit
set units [dict create]
set file [open $endpoints r]
while { [gets $file line] >= 0 } {
  if { ![regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((?:VIOLATED|MET)\)} $line -> pin required arrival slack] } {
    continue
  }
  if { [string first "/" $pin] < 0 } {
    set unit ports
  } else {
    set unit [lindex [split $pin "/"] 0]
    regsub {^g_lane\\?\[\d+\\?\]\.} $unit {g_lane.} unit
  }
  if { ![dict exists $units $unit] } {
    dict set units $unit [list 0 0.0 $slack $pin 0]
  }
  lassign [dict get $units $unit] count tns worst worst_pin failing
  incr count
  if { $slack < 0 } {
    set tns [expr { $tns + $slack }]
    incr failing
  }
  if { $slack < $worst } {
    set worst $slack
    set worst_pin $pin
  }
  dict set units $unit [list $count $tns $worst $worst_pin $failing]
}
close $file

set out [open $timing w]
set total_tns 0.0
set total_worst 1e9
set total_failing 0
dict for {unit values} $units {
  lassign $values count tns worst worst_pin failing
  set total_tns [expr { $total_tns + $tns }]
  set total_worst [expr { min($total_worst, $worst) }]
  incr total_failing $failing
}
puts $out "setup at the slow corner, func mode, placement parasitics (ps)"
puts $out [format "WNS %.1f  TNS %.1f  failing endpoints %d" $total_worst $total_tns $total_failing]
puts $out ""
puts $out [format "%-16s %9s %10s %9s %9s  %s" unit endpoints TNS failing WNS "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count tns worst worst_pin failing
  puts $out [format "%-16s %9d %10.1f %9d %9.1f  %s" $unit $count $tns $failing $worst $worst_pin]
}
close $out

# worst paths
set ranked [lsort -real -index 1 [lmap unit [dict keys $units] { list $unit [lindex [dict get $units $unit] 2] }]]
sta::redirect_file_append_begin $timing
foreach entry [lrange $ranked 0 2] {
  lassign $entry unit worst
  puts "\nworst path into $unit"
  report_checks -path_delay max -scenes slow -to [lindex [dict get $units $unit] 3] \
    -fields {fanout capacitance slew} -digits 1
}
puts "\nworst endpoints"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nworst path of each path group"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
sta::redirect_file_end

# utilization and Vt mix
set cell_area 0.0
set macro_area 0.0
set vt [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![is_physical_only_master $master] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
      dict incr vt $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]

# trial global route
source $::env(FASTROUTE_TCL)
utl::redirectStringBegin
global_route -allow_congestion -congestion_iterations 30 -verbose
set route_log [utl::redirectStringEnd]
set usage {}
foreach line [split $route_log "\n"] {
  if { [regexp {^(Layer|-{20}|M\d|Total)} $line] } {
    lappend usage $line
  }
}

set out [open $timing a]
puts $out ""
puts $out [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $out [format "Vt mix: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $vt L] [dict get $vt R] \
  [dict get $vt SL] [expr { 100.0 * [dict get $vt SL] / $cells }]]
puts $out "\ntrial global route, usage and overflow by layer"
puts $out [join $usage "\n"]
close $out

# legality checks
set out [open $checks w]
set failures {}
sta::redirect_file_begin $::env(OBJECTS_DIR)/place_check_setup.rpt
check_setup -verbose
sta::redirect_file_end
set file [open $::env(OBJECTS_DIR)/place_check_setup.rpt r]
set setup_text [string trim [read $file]]
close $file
puts $out "check_setup: [expr { $setup_text eq "" ? "clean" : "\n$setup_text" }]"
if { $setup_text ne "" } {
  lappend failures "check_setup"
}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR}]
puts $out "SDC read: [expr { [llength $sdc_warnings] ? "\n[join $sdc_warnings "\n"]" : "clean" }]"
if { [llength $sdc_warnings] > 0 } {
  lappend failures "SDC"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    lappend problems "off the site grid"
  }
  if { [$inst getPlacementStatus] ni {LOCKED FIRM} } {
    lappend problems "not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { [llength $problems] > 0 } {
    lappend failures "macro [$inst getName]"
  }
  puts $out [format "macro %-16s %s %s %s" [$inst getName] [$inst getOrient] \
    "[ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]" \
    [expr { [llength $problems] ? [join $problems ", "] : "legal" }]]
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
      if { $unconnected <= 20 } {
        puts $out "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
puts $out "unconnected supply pins: $unconnected"
if { $unconnected > 0 } {
  lappend failures "supply pins"
}
foreach net {VDD VSS} {
  set status [catch { check_power_grid -net $net } message]
  puts $out "check_power_grid $net: [expr { $status ? "failed: $message" : "clean" }]"
  if { $status } {
    lappend failures "grid $net"
  }
}
# scan chains, traced back from scan_out
proc scan_source { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return {none {}}
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {none {}}
}

set ring_registers [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_registers [sta::sta_to_db_inst $cell] 1
}
set chained [dict create]
for { set index 0 } { $index < 8 } { incr index } {
  lassign [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]] kind source
  set length 0
  set clocks {}
  while { $kind eq "inst" && [string match SDFH* [[$source getMaster] getName]] && ![dict exists $chained $source] } {
    dict set chained $source 1
    lappend clocks [expr { [dict exists $ring_registers $source] ? "ring_clk" : "clk" }]
    incr length
    lassign [scan_source [[$source findITerm SI] getNet]] kind source
  }
  set complete [expr { $kind eq "port" && $source eq "scan_in\[$index\]" }]
  set clocks [lsort -unique $clocks]
  puts $out "scan chain $index: $length registers on [join $clocks {, }], [expr { $complete ? "complete" : "broken" }]"
  if { !$complete || [llength $clocks] != 1 } {
    lappend failures "scan chain $index"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst] } {
    incr unchained
  }
}
puts $out "scan registers on no chain: $unchained"
if { $unchained > 0 } {
  lappend failures "unchained registers"
}

# tap distance
set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set far 0
set limit [ord::microns_to_dbu 30]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_physical_only_master $master] } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set nearest $limit
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      set nearest [expr { min($nearest, abs($x - $centre)) }]
    }
  }
  if { $nearest >= $limit } {
    incr far
  }
}
puts $out "cells farther than 30 um from a tap in their row: $far"
if { $far > 0 } {
  lappend failures "taps"
}

utl::redirectStringBegin
set violations [check_placement -verbose]
set placement_log [utl::redirectStringEnd]
puts $out "placement violations: [expr { $violations eq "" ? 0 : $violations }]"
if { $violations ne "" && $violations > 0 } {
  puts $out $placement_log
  lappend failures "placement"
}
close $out

# placement and congestion images
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.1 {*}$hidden $::env(REPORTS_DIR)/place.png
save_image -resolution 0.1 {*}$hidden -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(REPORTS_DIR)/place_congestion.png

if { [llength $failures] > 0 } {
  utl::error FLW 760 "placed design fails: [join $failures {, }] (see place_checks.rpt)"
}
