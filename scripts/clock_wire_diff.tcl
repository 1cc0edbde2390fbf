#!/bin/sh
# openroad takes no script arguments, so the shell passes them in the environment \
CLOCK_DIFF_ARGS="$*" exec openroad -exit -no_init -no_splash -threads 1 "$0"

set usage "usage: clock_wire_diff.tcl BEFORE.odb AFTER.odb OUT.csv"

if { ![info exists ::env(CLOCK_DIFF_ARGS)] } {
  set ::env(CLOCK_DIFF_ARGS) ""
}
lassign $::env(CLOCK_DIFF_ARGS) before after output
if { $before eq "" || $after eq "" || $output eq "" } {
  puts $usage
  exit 2
}
foreach design [list $before $after] {
  if { ![file readable $design] || [file extension $design] ne ".odb" } {
    puts "clock_wire_diff: cannot read $design as a database FAIL"
    exit 1
  }
}
if { ![file isdirectory [file dirname $output]] } {
  puts "clock_wire_diff: no directory for $output FAIL"
  exit 1
}

set clock_nets_procs_only 1
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] read_design.tcl]

# The later database is the tool's own and the earlier one a second database beside it,
# since read_db takes one design a session.
set after_block [read_design $after rast clock_wire_diff]
set before_db [odb::dbDatabase_create]
if { [catch { odb::read_db $before_db $before } message] || [$before_db getChip] eq "NULL" } {
  puts "clock_wire_diff: no design in $before FAIL"
  exit 1
}
set before_block [[$before_db getChip] getBlock]
set after_trees [clock_trees $after_block $after clock_wire_diff]
set before_trees [clock_trees $before_block $before clock_wire_diff]

# rows of the later trees, then nets of the earlier trees that are gone
set rows {}
foreach clock { clk ring_clk } {
  dict for {name entry} [dict get $after_trees $clock] {
    set after_net [lindex $entry 0]
    set before_net [$before_block findNet $name]
    if { [catch { net_wire $after_net } after_wire] } {
      puts "clock_wire_diff: $after_wire FAIL"
      exit 1
    }
    if { $before_net eq "NULL" } {
      lappend rows [list $name $clock added "" [lindex $after_wire 0] "" [lindex $after_wire 1] \
        "" [net_rule $after_net]]
      continue
    }
    if { [catch { net_wire $before_net } before_wire] } {
      puts "clock_wire_diff: $before_wire FAIL"
      exit 1
    }
    set changed [expr { [lindex $before_wire 2] eq [lindex $after_wire 2] ? "no" : "yes" }]
    lappend rows [list $name $clock $changed [lindex $before_wire 0] [lindex $after_wire 0] \
      [lindex $before_wire 1] [lindex $after_wire 1] [net_rule $before_net] [net_rule $after_net]]
  }
}
foreach clock { clk ring_clk } {
  dict for {name entry} [dict get $before_trees $clock] {
    if { [$after_block findNet $name] ne "NULL" } {
      continue
    }
    set before_net [lindex $entry 0]
    if { [catch { net_wire $before_net } before_wire] } {
      puts "clock_wire_diff: $before_wire FAIL"
      exit 1
    }
    lappend rows [list $name $clock removed [lindex $before_wire 0] "" [lindex $before_wire 1] "" \
      [net_rule $before_net] ""]
  }
}

# table
set channel [open $output w]
puts $channel "net,clock,changed,wire_um_before,wire_um_after,ndr_wire_um_before,ndr_wire_um_after,ndr_before,ndr_after"
set counts [dict create]
foreach row $rows {
  set fields {}
  foreach field $row {
    if { [string is double -strict $field] } {
      set field [format %.3f $field]
    }
    lappend fields $field
  }
  puts $channel [join [lmap field $fields { csv_field $field }] ,]
  lassign $fields name clock changed before_length after_length
  dict incr counts "$clock $changed"
  if { $changed ne "no" } {
    puts [format "  %-8s %-7s %8s %8s um  %s" $clock $changed $before_length $after_length $name]
  }
}
close $channel

foreach clock { clk ring_clk } {
  set line "clock_wire_diff: $clock"
  foreach state { yes no added removed } {
    set count 0
    if { [dict exists $counts "$clock $state"] } {
      set count [dict get $counts "$clock $state"]
    }
    append line [format " %s %d," [dict get { yes changed no unchanged added added removed removed } $state] $count]
  }
  puts [string trimright $line ,]
}
set changed 0
dict for {key count} $counts {
  if { [lindex $key 1] ne "no" } {
    incr changed $count
  }
}
puts "clock_wire_diff: $changed of [llength $rows] clock nets changed, added or removed, $output written"
exit 0
