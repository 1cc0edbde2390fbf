#!/bin/sh
# usage, from the project root: scripts/clock_report.tcl OUT.csv [DESIGN.odb [DESIGN.spef]] \
CLOCK_REPORT_ARGS="$*" exec make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="${WORK_HOME:-build/flow}" NUM_CORES=2 RUN_SCRIPT="$0" RUN_LOG_NAME_STEM=clock_report run

set csv ""
if { [info exists ::env(CLOCK_REPORT_ARGS)] } {
  lassign $::env(CLOCK_REPORT_ARGS) csv design spef
}
if { $csv eq "" } {
  utl::error FLW 790 "usage: scripts/clock_report.tcl OUT.csv \[DESIGN.odb \[DESIGN.spef\]\]"
}
if { $design eq "" } {
  set design $::env(RESULTS_DIR)/6_final.odb
}
if { $spef eq "" } {
  set spef [file rootname $design].spef
}
if { ![file readable $design] } {
  utl::error FLW 791 "clock_report: cannot read $design"
}

# design and sign-off constraints at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design
set ::clock_tree_built 1
read_sdc constraints/rast_func.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] read_design.tcl]
# A database without its SPEF (the tree stage, or a route whose extraction is missing) is
# timed on placement estimates, and every row says so.
set parasitics [read_extracted $spef clock_report 792]

# arrivals are stored only once the search has run
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# clock arrivals of one pin by scene and side, for the rising clock edge, on which every
# register and SRAM of the block captures
proc rise_arrivals { pin clock } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side { min max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $name eq $clock } {
        dict set found $scene $side [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

# skew figures of report_clock_skew, by clock
proc sta_skew { scene check } {
  utl::redirectStringBegin
  report_clock_skew -$check -scenes $scene
  set text [utl::redirectStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    regexp {^Clock (\S+)} $line -> clock
    if { [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] } {
      dict set found $clock [expr { [sta::time_ui_sta $value] * 1e12 }]
    }
  }
  return $found
}

# Latencies count from the arrival at the clock port, which is the clock edge. OpenSTA puts
# the delay of the constraints' driving cell on the edges of the clock net, so they include it.
set latencies {}
foreach clock { clk ring_clk } {
  set sinks [all_registers -clock_pins -clock $clock]
  if { [llength $sinks] == 0 } {
    utl::error FLW 793 "clock_report: $clock reaches no register"
  }
  set port [rise_arrivals [sta::get_port_pin [get_ports $clock]] $clock]
  foreach sink $sinks {
    set arrivals [rise_arrivals $sink $clock]
    foreach scene [sta::scenes] {
      foreach side { min max } {
        if { ![dict exists $arrivals $scene $side] || ![dict exists $port $scene $side] } {
          utl::error FLW 794 "clock_report: no $side arrival of $clock at [get_full_name $sink] or at its port in $scene"
        }
        set latency [expr { ([dict get $arrivals $scene $side] - [dict get $port $scene $side]) * 1e12 }]
        dict lappend latencies "$clock $scene $side" $latency
      }
    }
  }
}

# Early rows take the hold skew of report_clock_skew and late rows its setup skew. That
# figure adds the uncertainty and counts clock gate enables as endpoints.
set rows {}
foreach scene [sta::scenes] {
  set skews [dict create setup [sta_skew $scene setup] hold [sta_skew $scene hold]]
  foreach clock { clk ring_clk } {
    foreach { analysis side check } { early min hold late max setup } {
      if { ![dict exists $skews $check $clock] } {
        utl::error FLW 796 "clock_report: report_clock_skew gave no $check skew for $clock in $scene"
      }
      set values [dict get $latencies "$clock $scene $side"]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      lappend rows [list $clock $scene $analysis $parasitics [llength $values] \
        $low $mean $high [expr { $high - $low }] [dict get $skews $check $clock]]
    }
  }
}

# table to the log, CSV to the file
set header { clock corner analysis parasitics sinks min_ps mean_ps max_ps skew_ps sta_skew_ps }
set file [open $csv w]
puts $file [join $header ,]
puts [format "%-9s %-5s %-6s %-10s %6s %8s %8s %8s %8s %8s" {*}$header]
foreach row $rows {
  set figures [lmap value [lrange $row 5 end] { format %.1f $value }]
  puts $file [join [concat [lrange $row 0 4] $figures] ,]
  puts [format "%-9s %-5s %-6s %-10s %6d %8s %8s %8s %8s %8s" {*}[lrange $row 0 4] {*}$figures]
}
close $file
utl::info FLW 797 "clock_report: [llength $rows] rows written to $csv"
