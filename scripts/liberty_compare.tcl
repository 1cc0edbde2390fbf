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
foreach file [list $design $views/rast_slow.lib $views/rast_fast.lib] {
  if { ![file readable $file] } {
    utl::error FLW 800 "liberty_compare: cannot read $file"
  }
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

# the bodies of every group named kind with the given argument (any argument if empty)
proc groups { text kind {argument ""} } {
  set pattern "(?:^|\[^A-Za-z_\])$kind\\s*\\(\\s*\"?"
  if { $argument ne "" } {
    append pattern [string map { \[ \\\[ \] \\\] } $argument]
  } else {
    append pattern {[^)"]*}
  }
  append pattern {"?\s*\)\s*\{}
  set bodies {}
  foreach match [regexp -all -inline -indices -- $pattern $text] {
    lappend bodies [group_body $text [lindex $match 1]]
  }
  return $bodies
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

# one figure of the model, in ps or fF
proc liberty_figure { library pin timing_type group {load 0} } {
  set pins [groups [dict get $library cell] pin $pin]
  if { [llength $pins] != 1 } {
    error "[dict get $library path]: [llength $pins] pin groups for $pin"
  }
  set body [lindex $pins 0]
  if { $timing_type eq "capacitance" } {
    set value [attribute $body capacitance]
    if { $value eq "" } {
      error "[dict get $library path]: no capacitance on $pin"
    }
    return [expr { $value * [dict get $library cap_scale] }]
  }
  set found {}
  foreach timing [groups $body timing] {
    if { [attribute $timing timing_type] eq $timing_type && [attribute $timing related_pin] eq "clk" } {
      foreach table [groups $timing $group] {
        lappend found [table_value $table [expr { $load / [dict get $library cap_scale] }]]
      }
    }
  }
  if { [llength $found] != 1 } {
    error "[dict get $library path]: [llength $found] $timing_type $group tables on $pin"
  }
  return [expr { [lindex $found 0] * [dict get $library time_scale] }]
}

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
  set cells [groups $text cell rast]
  if { [llength $cells] != 1 } {
    error "$path: [llength $cells] cell groups named rast"
  }
  return [dict create path $path cell [lindex $cells 0] time_scale [dict get $time_units $time_unit] \
    cap_scale [dict get $cap_units [string tolower $cap_unit]]]
}

# the block at both corners, with the constraints the views were written with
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

# write_timing_model sets the derates aside, so the comparison does too
unset_timing_derate

set parasitics [read_extracted $spef liberty_compare 801]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Setup and hold as the model defines them, the worst over every register that the input
# reaches: data delay from the port, less the capture clock latency, plus the library check.
proc sta_check { scene port transition check } {
  set delay [expr { $check eq "setup" ? "max" : "min" }]
  set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if { ![$end is_check] } {
      continue
    }
    set data [expr { [$end data_arrival_time] - [[[$end path] start_path] arrival] }]
    if { $check eq "setup" } {
      set value [expr { $data - [$end target_clk_delay] + [$end margin] }]
    } else {
      set value [expr { [$end target_clk_delay] - $data + [$end margin] }]
    }
    if { $worst eq "" || $value > $worst } {
      set worst $value
    }
  }
  if { $worst eq "" } {
    error "no $check check from $port ($transition) in $scene"
  }
  return [expr { $worst * 1e12 }]
}

# latest arrival of a transition at an output after the rising edge of clk
proc sta_clock_to_output { scene port transition } {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $transition max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> path_scene] && $path_scene eq $scene } {
      if { $latest eq "" || [$path arrival] > $latest } {
        set latest [$path arrival]
      }
    }
  }
  $paths finish
  if { $latest eq "" } {
    error "no path from clk to $port ($transition) in $scene"
  }
  return [expr { $latest * 1e12 }]
}

# inputs and outputs of the fill, formatter and passthrough interfaces
set inputs { fill_valid fmt_ready pass_in[0] }
set outputs { fill_ready fmt_data[0] pass_out[0] }
set checks [dict create setup setup_rising hold hold_rising]
set tables [dict create rise cell_rise fall cell_fall]

set rows {}
foreach scene { slow fast } {
  set library [read_library $views/rast_$scene.lib]

  foreach port $inputs {
    foreach check { setup hold } {
      foreach transition { rise fall } {
        set model [liberty_figure $library $port [dict get $checks $check] ${transition}_constraint]
        lappend rows [list $scene $check $port $transition $model [sta_check $scene $port $transition $check] ps]
      }
    }
  }

  # the model is read at the load that the constraints put on every output
  foreach port $outputs {
    set load [expr { [sta::port_ext_pin_cap [get_ports $port] max] * 1e15 }]
    foreach transition { rise fall } {
      set model [liberty_figure $library $port rising_edge [dict get $tables $transition] $load]
      lappend rows [list $scene clock_to_output $port $transition $model \
        [sta_clock_to_output $scene $port $transition] ps]
    }
  }

  set model [liberty_figure $library clk capacitance ""]
  set net [[[sta::get_port_pin [get_ports clk]] term] net]
  set measured [expr { [$net capacitance [sta::find_scene $scene] max] * 1e15 }]
  lappend rows [list $scene capacitance clk "" $model $measured fF]
}

# table to the log, CSV to the file
set header { corner arc pin transition liberty sta difference unit parasitics }
set file [open $csv w]
puts $file [join $header ,]
puts [format "%-5s %-15s %-12s %-10s %9s %9s %10s %-4s %s" {*}$header]
foreach row $rows {
  lassign $row scene arc port transition model measured unit
  set figures [lmap value [list $model $measured [expr { $model - $measured }]] {
    string map { -0.00 0.00 } [format %.2f $value]
  }]
  puts $file [join [concat $scene $arc $port [list $transition] $figures $unit $parasitics] ,]
  puts [format "%-5s %-15s %-12s %-10s %9s %9s %10s %-4s %s" $scene $arc $port $transition {*}$figures $unit $parasitics]
}
close $file
utl::info FLW 802 "liberty_compare: [llength $rows] rows written to $csv"
