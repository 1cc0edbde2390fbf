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
suppress_message ODB 227
suppress_message ODB 394
suppress_message ORD 2011
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  if {$top eq ""} {
    set top rast
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_fanout: no design in $design FAIL"
  exit 1
}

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
