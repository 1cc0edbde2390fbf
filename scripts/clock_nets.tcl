#!/bin/sh
# openroad takes no script arguments, so the shell passes them in the environment \
CLOCK_NETS_ARGS="$*" exec openroad -exit -no_init -no_splash -threads 1 "$0"

set usage "usage: clock_nets.tcl DESIGN.odb OUT.csv"

# Nets of one clock's tree, from the port's net through buffers, inverters, delay cells and
# clock gates, as a dict of name to {net depth sinks register_pins}. Sequential cells and
# SRAM clock pins end the trace, and so does any other cell. Returns {} without the port.
proc clock_tree { block clock } {
  set port [$block findBTerm $clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    return {}
  }
  set tree [dict create]
  set queue [list [list [$port getNet] 0]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if { [dict exists $tree [$net getName]] } {
      continue
    }
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in { POWER GROUND } } {
        continue
      }
      incr sinks
      set master [[$iterm getInst] getMaster]
      set pin [$mterm getName]
      set through 0
      if { [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
        set through 1
      } elseif { [regexp {^ICG} [$master getName]] } {
        set through [expr { $pin eq "CLK" }]
      } elseif { [$master isSequential] || [$master isBlock] } {
        incr registers
      }
      if { !$through } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        incr sinks
      }
    }
    dict set tree [$net getName] [list $net $depth $sinks $registers]
  }
  return $tree
}

# Routed wire of one net as {length rule_length paths}, lengths in um along the segments'
# centre lines. Each path is one string of layer, points, vias and patches, and the list is
# sorted, so two databases compare equal when their wires are equal in any order of
# writing. The rule of a path is left out of that string, because the detailed router
# writes every net's wire again and drops the rule wherever the net has lost it.
proc net_wire { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {unrouted unrouted {}}
  }
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set length 0
  set rule_length 0
  set paths {}
  set path ""
  set previous ""
  set rule ""

  # The decoder's getRect takes reference arguments that Tcl cannot pass, so patches are
  # read from the wire's own entries: opcode 14 and three operands, offsets from the point.
  set rects {}
  set entries [odb::dbWire_length $wire]
  for { set index 0 } { $index < $entries } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend rects [lmap offset { 0 1 2 3 } { $wire getData [expr { $index + $offset }] }]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire

  # opcodes of dbWireDecoder: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point,
  # 5 point with extension, 6 block via, 7 tech via, 8 rectangle, 9 iterm, 10 bterm,
  # 11 rule, 12 end
  while { [set op [$decoder next]] != 12 } {
    switch -- $op {
      0 {
        if { $path ne "" } {
          lappend paths $path
        }
        set path "[[$decoder getLayer] getName] [$decoder getWireType]"
        set previous ""
        set rule ""
      }
      1 - 2 - 3 {
        # The router writes every segment as a path of its own. Branches from a junction
        # are not decoded, and the net's row would be wrong, so the script stops instead.
        $decoder -delete
        error "wire of [$net getName] has a branch or virtual path (opcode $op)"
      }
      4 - 5 {
        if { $op == 4 } {
          lassign [$decoder getPoint] x y
          append path " ($x $y)"
        } else {
          lassign [$decoder getPoint_ext] x y extension
          append path " ($x $y $extension)"
        }
        if { $previous ne "" } {
          lassign $previous last_x last_y
          set step [expr { abs($x - $last_x) + abs($y - $last_y) }]
          incr length $step
          if { $rule ne "" } {
            incr rule_length $step
          }
        }
        set previous [list $x $y]
      }
      6 {
        append path " via [[$decoder getVia] getName]"
      }
      7 {
        append path " via [[$decoder getTechVia] getName]"
      }
      8 {
        if { [llength $rects] == 0 } {
          $decoder -delete
          error "wire of [$net getName] has more patches than its entries show"
        }
        set rects [lassign $rects rect]
        append path " rect $rect"
      }
      11 {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
    }
  }
  if { $path ne "" } {
    lappend paths $path
  }
  $decoder -delete
  if { [llength $rects] } {
    error "wire of [$net getName] has fewer patches than its entries show"
  }
  return [list [expr { $length / double($dbu) }] [expr { $rule_length / double($dbu) }] [lsort $paths]]
}

# non-default rule of the net itself, or none
proc net_rule { net } {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    return none
  }
  return [$rule getName]
}

# both trees as a dict of clock to tree, or a FAIL line from the caller's name
proc clock_trees { block design caller } {
  set trees [dict create]
  foreach clock { clk ring_clk } {
    if { [$block findBTerm $clock] eq "NULL" } {
      puts "$caller: no port $clock in $design FAIL"
      exit 1
    }
    set tree [clock_tree $block $clock]
    set registers 0
    dict for {name entry} $tree {
      incr registers [lindex $entry 3]
    }
    if { $registers == 0 } {
      puts "$caller: the $clock tree of $design reaches no register FAIL"
      exit 1
    }
    dict set trees $clock $tree
  }
  foreach name [dict keys [dict get $trees clk]] {
    if { [dict exists $trees ring_clk $name] } {
      puts "$caller: $name is on both clock trees of $design FAIL"
      exit 1
    }
  }
  return $trees
}

proc csv_field { field } {
  if { [regexp {[,"]} $field] } {
    return "\"[string map {\" \"\"} $field]\""
  }
  return $field
}

# clock_wire_diff.tcl sources the procs above only
if { [info exists ::clock_nets_procs_only] } {
  return
}

if { ![info exists ::env(CLOCK_NETS_ARGS)] } {
  set ::env(CLOCK_NETS_ARGS) ""
}
lassign $::env(CLOCK_NETS_ARGS) design output
if { $design eq "" || $output eq "" } {
  puts $usage
  exit 2
}
if { ![file readable $design] } {
  puts "clock_nets: cannot read $design FAIL"
  exit 1
}
if { ![file isdirectory [file dirname $output]] } {
  puts "clock_nets: no directory for $output FAIL"
  exit 1
}

source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $design rast clock_nets]
set trees [clock_trees $block $design clock_nets]

# one row a net, by clock and depth
set channel [open $output w]
puts $channel "net,clock,depth,sinks,register_pins,ndr,wire_um,ndr_wire_um"
foreach clock { clk ring_clk } {
  set rows {}
  dict for {name entry} [dict get $trees $clock] {
    lassign $entry net depth sinks registers
    if { [catch { net_wire $net } wire] } {
      close $channel
      file delete $output
      puts "clock_nets: $wire FAIL"
      exit 1
    }
    lassign $wire length rule_length
    if { $length ne "unrouted" } {
      set length [format %.3f $length]
      set rule_length [format %.3f $rule_length]
    }
    lappend rows [list $name $clock $depth $sinks $registers [net_rule $net] $length $rule_length]
  }
  set total 0.0
  set unrouted 0
  set rule_nets 0
  set registers 0
  set deepest 0
  foreach row [lsort -integer -index 2 $rows] {
    puts $channel [join [lmap field $row { csv_field $field }] ,]
    if { [lindex $row 6] eq "unrouted" } {
      incr unrouted
    } else {
      set total [expr { $total + [lindex $row 6] }]
    }
    incr registers [lindex $row 4]
    set deepest [expr { max($deepest, [lindex $row 2]) }]
    if { [lindex $row 5] ne "none" } {
      incr rule_nets
    }
  }
  puts [format "clock_nets: %-8s %4d nets, depth %d, %5d register pins, %8.1f um of wire, %d unrouted, %d with a non-default rule" \
    $clock [llength $rows] $deepest $registers $total $unrouted $rule_nets]
}
close $channel
puts "clock_nets: $output written PASS"
exit 0
