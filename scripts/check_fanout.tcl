#!/bin/sh
# openroad takes no script arguments, so the shell passes them in the environment \
CHECK_ARGS="$*" exec openroad -exit -no_init -no_splash -threads 1 "$0"

set limit 24
set usage "usage: check_fanout.tcl DESIGN.odb | NETLIST.v \[TOP\]"

if {![info exists ::env(CHECK_ARGS)]} {
  set ::env(CHECK_ARGS) ""
}
lassign $::env(CHECK_ARGS) design top
if {$design eq ""} {
  puts $usage
  exit 2
}
if {![file readable $design]} {
  puts "check_fanout: cannot read $design FAIL"
  exit 1
}

# database or netlist
if {$top eq ""} {
  set top rast
}
source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $design $top check_fanout]

# functional net sinks
# a net that reaches a clock pin is a clock net, and tie cells are left to the flow's tie repair
set counted 0
set offenders {}
set largest {0 none}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set sinks 0
  set driver "port"
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([$master getName])"
      if {[string match TIE* [$master getName]]} {
        set skip 1
      }
    } elseif {[$iterm isInputSignal]} {
      incr sinks
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set skip 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  if {$skip} {
    continue
  }
  incr counted
  if {$sinks > [lindex $largest 0]} {
    set largest [list $sinks [$net getName]]
  }
  if {$sinks > $limit} {
    lappend offenders [list $sinks [$net getName] $driver]
  }
}

# offenders, widest first
set shown 0
foreach offender [lsort -integer -decreasing -index 0 $offenders] {
  if {[incr shown] > 50} {
    puts "  and [expr {[llength $offenders] - 50}] more"
    break
  }
  lassign $offender sinks name driver
  puts "  $sinks sinks: $name, driven by $driver"
}

if {$counted == 0} {
  puts "check_fanout: no functional net found in $design FAIL"
  exit 1
}
lassign $largest sinks name
set verdict [expr {[llength $offenders] ? "FAIL" : "PASS"}]
puts "check_fanout: largest fanout $sinks on $name, [llength $offenders] of $counted nets over $limit $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
