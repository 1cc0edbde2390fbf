#!/bin/sh
# usage, from the project root after make views: scripts/liberty_compare.tcl [OUT.csv [DESIGN.odb [VIEWS_DIR]]] \
COMPARE_ARGS="$*" exec make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="${WORK_HOME:-build/flow}" NUM_CORES=2 RUN_SCRIPT="$0" RUN_LOG_NAME_STEM=liberty_compare run

set csv ""
set design ""
set views ""
if { [info exists ::env(COMPARE_ARGS)] } {
  lassign $::env(COMPARE_ARGS) csv design views
}
if { $csv eq "" } {
  set csv $::env(REPORTS_DIR)/rast_liberty_compare.csv
}
if { $design eq "" } {
  set design $::env(RESULTS_DIR)/6_final.odb
}
if { $views eq "" } {
  set views $::env(RESULTS_DIR)/views
}
set spef [file rootname $design].spef
foreach file [list $design $spef $views/rast_slow.lib $views/rast_fast.lib] {
  if { ![file readable $file] } {
    puts "liberty_compare: cannot read $file FAIL"
    exit 1
  }
}

set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "liberty_compare: $text FAIL"
}

# the text of one group, from its opening brace to the matching one
proc group_body { text start } {
  set depth 0
  set length [string length $text]
  for { set index $start } { $index < $length } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [string range $text [expr { $start + 1 }] [expr { $index - 1 }]]
        }
      }
    }
  }
  error "unbalanced braces after offset $start"
}

# the argument and body of every group of one kind
proc groups { text kind } {
  set pattern "(?:^|\[^A-Za-z_\])$kind"
  append pattern {\s*\(\s*"?([^)"]*)"?\s*\)\s*\{}
  set found {}
  foreach {match argument} [regexp -all -inline -indices -- $pattern $text] {
    lappend found [string range $text {*}$argument] [group_body $text [lindex $match 1]]
  }
  return $found
}

proc attribute { text name } {
  if { ![regexp -- "(?:^|\[\\s;\])$name\\s*:\\s*\"?(\[^;\"\]+)\"?\\s*;" $text -> value] } {
    return ""
  }
  return [string trim $value]
}

proc numbers { text name } {
  if { ![regexp -- "$name\\s*\\(\\s*\"(\[^)\]*)\"\\s*\\)" $text -> list] } {
    return {}
  }
  return [lmap value [split [string map { \" "" \\ "" } $list] ","] { string trim $value }]
}

# a scalar, or a table over load read at the given load with linear inter- and extrapolation
proc table_value { body load } {
  set values [numbers $body values]
  set axis [numbers $body index_1]
  if { [llength $values] == 1 && [llength $axis] == 0 } {
    return [lindex $values 0]
  }
  if { [llength $axis] < 2 || [llength $axis] != [llength $values] || [llength [numbers $body index_2]] } {
    error "table is neither a scalar nor a load table"
  }
  set last [expr { [llength $axis] - 2 }]
  for { set index 0 } { $index < $last } { incr index } {
    if { $load <= [lindex $axis [expr { $index + 1 }]] } {
      break
    }
  }
  lassign [lrange $axis $index [expr { $index + 1 }]] x0 x1
  lassign [lrange $values $index [expr { $index + 1 }]] y0 y1
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

# units, and each pin's capacitance and tables by clock, timing type and table
proc read_library { path } {
  set file [open $path r]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text "" text
  set time_units [dict create 1ps 1.0 1ns 1000.0]
  set cap_units [dict create ff 1.0 pf 1000.0]
  set time_unit [attribute $text time_unit]
  if { ![dict exists $time_units $time_unit] } {
    error "$path: time unit '$time_unit' not read"
  }
  if { ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $text -> cap_unit]
       || ![dict exists $cap_units [string tolower $cap_unit]] } {
    error "$path: capacitance unit not read"
  }
  set cells [dict filter [groups $text cell] key rast]
  if { [dict size $cells] != 1 } {
    error "$path: no cell group named rast"
  }
  set pins {}
  foreach {pin body} [groups [dict get $cells rast] pin] {
    set arcs {}
    foreach {unused timing} [groups $body timing] {
      set arc [list [attribute $timing related_pin] [attribute $timing timing_type]]
      if { [dict exists $arcs {*}$arc] } {
        error "$path: two $arc arcs on $pin"
      }
      dict set arcs {*}$arc {}
      foreach table { cell_rise cell_fall rise_constraint fall_constraint } {
        set found [groups $timing $table]
        if { [llength $found] > 2 } {
          error "$path: two $table tables in the $arc arc on $pin"
        }
        if { [llength $found] == 2 } {
          dict set arcs {*}$arc $table [lindex $found 1]
        }
      }
    }
    dict set pins $pin [dict create capacitance [attribute $body capacitance] arcs $arcs]
  }
  return [dict create path $path pins $pins time_scale [dict get $time_units $time_unit] \
    cap_scale [dict get $cap_units [string tolower $cap_unit]]]
}

# the block at both corners, with the constraints that sign-off times it with, less the
# driving cells that the views are written without
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design
set sdc $::env(OBJECTS_DIR)/liberty_compare.sdc
set source [open constraints/rast_func.sdc r]
set target [open $sdc w]
while { [gets $source line] >= 0 } {
  if { ![string match "set_driving_cell *" $line] } {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

source [file join [file dirname [info script]] read_design.tcl]

set parasitics [read_extracted $spef liberty_compare 801]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# earliest (min) or latest (max) arrival of a transition at an output after the rising edge
# of a clock, in ps, or empty where the clock launches nothing to the output
proc sta_clock_to_output { scene port clock transition side } {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found ""
  set paths [$vertex path_iterator $transition $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_scene launch]
         && $path_scene eq $scene && $launch eq $clock } {
      set arrival [expr { ([$path arrival] - $edge) * 1e12 }]
      if { $found eq "" || ($side eq "min" && $arrival < $found) || ($side eq "max" && $arrival > $found) } {
        set found $arrival
      }
    }
  }
  $paths finish
  return $found
}

# Setup or hold as the model defines it, the worst over every register that the input
# reaches: data delay from the port, less the capture clock latency, plus the library check.
# In ps by capture clock.
proc sta_checks { scene port transition check } {
  set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay [dict get { setup max hold min } $check] \
    -scenes $scene -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set target [$end target_clk]
    if { $target eq "NULL" || [$end is_output_delay] } {
      continue
    }
    set clock [sta::get_name $target]
    set data [expr { [$end data_arrival_time] - [[[$end path] start_path] arrival] }]
    if { $check eq "setup" } {
      set value [expr { ($data - [$end target_clk_delay] + [$end margin]) * 1e12 }]
    } else {
      set value [expr { ([$end target_clk_delay] - $data + [$end margin]) * 1e12 }]
    }
    if { ![dict exists $worst $clock] || $value > [dict get $worst $clock] } {
      dict set worst $clock $value
    }
  }
  return $worst
}

set clocks [lmap clock [all_clocks] { sta::get_name $clock }]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set outputs [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]
set inputs [lmap port [get_ports -filter "direction == input"] { get_full_name $port }]
set tables [dict create rise cell_rise fall cell_fall]
set constraints [dict create rise rise_constraint fall fall_constraint]
set check_types [dict create setup setup_rising hold hold_rising]
set compared { rising_edge setup_rising hold_rising }

# The fast model bounds hold at the top, so no clock-to-output may be later than STA's early
# arrival. The slow one bounds setup, so none may be earlier than the late arrival. No setup
# or hold value may be smaller than STA's. STA keeps the SDC's derates, as sign-off does.
set rows {}
foreach scene { slow fast } {
  set side [dict get { fast min slow max } $scene]
  set figure [dict get { fast early slow late } $scene]
  if { [catch { read_library $views/rast_$scene.lib } library] } {
    fail "$scene: $library"
    continue
  }
  set pins [dict get $library pins]
  set time_scale [dict get $library time_scale]
  set cap_scale [dict get $library cap_scale]
  set visited {}

  foreach port $outputs {
    set arcs [expr { [dict exists $pins $port] ? [dict get $pins $port arcs] : {} }]
    foreach clock $clocks {
      foreach transition { rise fall } {
        set measured [sta_clock_to_output $scene $port $clock $transition $side]
        set arc_exists [dict exists $arcs $clock rising_edge]
        if { $measured eq "" && !$arc_exists } {
          continue
        }
        dict set visited $port $clock rising_edge 1
        set name "$scene clock_to_output $port $transition from $clock"
        if { !$arc_exists } {
          fail [format "%s: STA %s %.3f ps, no arc in the model" $name $figure $measured]
          continue
        }
        if { $measured eq "" } {
          fail "$name: no path in STA to compare the model with"
          continue
        }
        # the top loads the model with the SDC's load and the pin's own capacitance
        set pin_capacitance [dict get $pins $port capacitance]
        set table [dict get $arcs $clock rising_edge]
        if { $pin_capacitance eq "" || ![dict exists $table [dict get $tables $transition]] } {
          fail "$name: no capacitance or no [dict get $tables $transition] table in the model"
          continue
        }
        set load [expr { [sta::port_ext_pin_cap [get_ports $port] max] * 1e15 + $pin_capacitance * $cap_scale }]
        if { [catch { table_value [dict get $table [dict get $tables $transition]] [expr { $load / $cap_scale }] } value] } {
          fail "$name: $value"
          continue
        }
        set model [expr { $value * $time_scale }]
        set difference [expr { $model - $measured }]
        set result pass
        if { ($side eq "min" && $difference > 0) || ($side eq "max" && $difference < 0) } {
          set result FAIL
          fail [format "%s: model %.3f ps is %s than STA %s %.3f ps by %.3f ps" $name $model \
            [dict get { min later max earlier } $side] $figure $measured [expr { abs($difference) }]]
        }
        lappend rows [list $scene clock_to_output $port $clock $transition $model $measured ps $result]
      }
    }
  }

  foreach port $inputs {
    if { $port in $clock_ports } {
      continue
    }
    set arcs [expr { [dict exists $pins $port] ? [dict get $pins $port arcs] : {} }]
    foreach check { setup hold } {
      set type [dict get $check_types $check]
      foreach transition { rise fall } {
        set measured [sta_checks $scene $port $transition $check]
        foreach clock $clocks {
          set arc_exists [dict exists $arcs $clock $type]
          if { ![dict exists $measured $clock] && !$arc_exists } {
            continue
          }
          dict set visited $port $clock $type 1
          set name "$scene $check $port $transition on $clock"
          if { !$arc_exists } {
            fail [format "%s: STA %.3f ps, no arc in the model" $name [dict get $measured $clock]]
            continue
          }
          if { ![dict exists $measured $clock] } {
            fail "$name: no $check check in STA to compare the model with"
            continue
          }
          set table [dict get $arcs $clock $type]
          if { ![dict exists $table [dict get $constraints $transition]]
               || [catch { table_value [dict get $table [dict get $constraints $transition]] 0 } value] } {
            fail "$name: no scalar [dict get $constraints $transition] in the model"
            continue
          }
          set model [expr { $value * $time_scale }]
          set required [dict get $measured $clock]
          set result pass
          if { $model < $required } {
            set result FAIL
            fail [format "%s: model %.3f ps is smaller than STA %.3f ps by %.3f ps" $name $model $required \
              [expr { $required - $model }]]
          }
          lappend rows [list $scene $check $port $clock $transition $model $required ps $result]
        }
      }
    }
  }

  # every arc of the model must have been compared, but for the clock tree arcs, which give the
  # top the insertion delay
  dict for {pin data} $pins {
    dict for {clock types} [dict get $data arcs] {
      dict for {type unused} $types {
        if { $type in { min_clock_tree_path max_clock_tree_path } } {
          continue
        }
        if { $type ni $compared || ![dict exists $visited $pin $clock $type] } {
          fail "$scene $type arc on $pin from '$clock' in the model is not compared"
        }
      }
    }
  }

  set model [expr { [dict get $pins clk capacitance] * $cap_scale }]
  set net [[[sta::get_port_pin [get_ports clk]] term] net]
  set measured [expr { [$net capacitance [sta::find_scene $scene] max] * 1e15 }]
  lappend rows [list $scene capacitance clk "" "" $model $measured fF info]
}

# table to the log, CSV to the file
set header { corner arc pin clock transition liberty sta difference unit parasitics result }
set file [open $csv w]
puts $file [join $header ,]
set layout "%-5s %-15s %-16s %-8s %-10s %9s %9s %10s %-4s %-10s %s"
puts [format $layout {*}$header]
foreach row $rows {
  lassign $row scene arc port clock transition model measured unit result
  set figures [lmap value [list $model $measured [expr { $model - $measured }]] {
    string map { -0.00 0.00 } [format %.2f $value]
  }]
  puts $file [join [list $scene $arc $port $clock $transition {*}$figures $unit $parasitics $result] ,]
  puts [format $layout $scene $arc $port $clock $transition {*}$figures $unit $parasitics $result]
}
close $file

# by corner and arc kind, the arc that comes closest to STA and the one that lies farthest
# on the safe side
set margins {}
foreach row $rows {
  lassign $row scene arc port clock transition model measured unit result
  if { $arc eq "capacitance" } {
    continue
  }
  set kind [expr { $arc eq "clock_to_output" ? $arc : "constraint" }]
  set difference [expr { $model - $measured }]
  set margin [expr { $scene eq "fast" && $kind eq "clock_to_output" ? -$difference : $difference }]
  dict lappend margins [list $scene $kind] [list $margin $difference "$arc $port $transition"]
}
dict for {key list} $margins {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] margin closest where
  lassign [lindex $sorted end] margin farthest
  utl::info FLW 809 [format "liberty_compare: %s %s, model less STA %+.3f ps at %s, %+.3f ps at the farthest" \
    {*}$key $closest $where $farthest]
}
utl::info FLW 802 "liberty_compare: [llength $rows] rows written to $csv"

if { [llength $failures] } {
  puts "liberty_compare: [llength $failures] arcs optimistic or not compared FAIL"
  exit 1
}
puts "liberty_compare: [llength $rows] rows compared, no arc optimistic PASS"
