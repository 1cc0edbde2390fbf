#!/bin/sh
# openroad takes no script arguments, so the shell passes them in the environment \
CLONE_ARGS="$*" exec openroad -exit -no_init -no_splash -threads 1 "$0"

set limit 24
set usage "usage: clone_record.tcl DESIGN.odb | NETLIST.v RUN_NAME OUT.csv \[GROUPS.csv\]"

if {![info exists ::env(CLONE_ARGS)]} {
  set ::env(CLONE_ARGS) ""
}
lassign $::env(CLONE_ARGS) design run output group_file
if {$design eq "" || $run eq "" || $output eq ""} {
  puts $usage
  exit 2
}
if {![file readable $design]} {
  puts "clone_record: cannot read $design FAIL"
  exit 1
}
if {![file isdirectory [file dirname $output]]} {
  puts "clone_record: no directory for $output FAIL"
  exit 1
}

# copied registers of the RTL
# Each row is the register, its copies, the bits of one copy and the reason for the copies.
set groups {
  {u_walker.walk_col_copy 16 4
    "group column compared in all 128 range-table entries, 8 for each copy. The compare paths have large slack, so timing-driven cloning would never split them"}
  {u_walker.walk_row_copy 16 4
    "group row compared in all 128 range-table entries, 8 for each copy, for the same reason as the column"}
  {u_walker.table_data_copy 8 18
    "range-table write data reaches every entry's data input, 16 entries for each copy"}
  {u_walker.feature_bank_copy 3 1
    "front feature bank select of the 61-bit record multiplexer, 21 record bits for each copy"}
  {u_bcast.read_bank_copy 3 1
    "front edge bank select of the 46-bit record multiplexer at the root register, 16 record bits for each copy"}
  {u_fmt.half_select_copy 4 4
    "word-half and buffer select of the 64-bit beat multiplexer, 16 multiplexer bits for each copy"}
}

# A test names its own groups in a file of the same columns, with a title line.
if {$group_file ne ""} {
  if {[catch {open $group_file} channel]} {
    puts "clone_record: cannot read $group_file FAIL"
    exit 1
  }
  set groups {}
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    lassign $fields register copies bits
    if {![string is integer -strict $copies] || ![string is integer -strict $bits] || $copies < 1 || $bits < 1} {
      puts "clone_record: cannot parse '$line' in $group_file FAIL"
      exit 1
    }
    lappend groups [list $register $copies $bits [join [lrange $fields 3 end] ,]]
  }
  close $channel
}

# database or netlist, a netlist linked by its file name
source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $design [file rootname [file tail $design]] clone_record]

# flip-flops by register and index
# Synthesis flattens each packed register to one index, copy-major, and scan swap keeps the name.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.+)\[([0-9]+)\]} $name -> register index]} {
    dict lappend flops $register [list $index $inst]
  }
}

# loads and widest net behind one output
# Loads are counted through inverters and buffers, since synthesis drives Q through an inverter
# on the QN-only scan flip-flops and repair buffers long nets. The scan input of the next
# flip-flop is test wiring and is left out.
proc fanout {net} {
  set loads 0
  set sinks 0
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
      incr ::scan_pins
      continue
    }
    incr sinks
    if {[regexp {^(INV|BUF|HB)} [$master getName]]} {
      foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend below [$pin getNet]
        }
      }
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      incr loads
    }
  }
  set widest $sinks
  foreach next $below {
    lassign [fanout $next] next_loads next_widest
    incr loads $next_loads
    set widest [expr {max($widest, $next_widest)}]
  }
  return [list $loads $widest]
}

# each group
set failures 0
set rows {}
foreach group $groups {
  lassign $group register copies bits reason
  set prefix [string map {. /} $register]
  if {![dict exists $flops $prefix]} {
    puts "  $register: no flip-flop found FAIL"
    incr failures
    continue
  }
  set members [lsort -integer -index 0 [dict get $flops $prefix]]
  set expected [expr {$copies * $bits}]
  if {[llength $members] != $expected || [lindex $members end 0] != $expected - 1} {
    puts "  $register: [llength $members] flip-flops, expected $copies copies of $bits bits FAIL"
    incr failures
    continue
  }

  set ::scan_pins 0
  set single [lrepeat $bits 0]
  set copy_loads 0
  set copy_widest 0
  set widest_flop ""
  foreach member $members {
    lassign $member index inst
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [fanout [$iterm getNet]] net_loads net_widest
        incr loads $net_loads
        if {$net_widest > $copy_widest} {
          set copy_widest $net_widest
          set widest_flop [$inst getName]
        }
      }
    }
    lset single [expr {$index % $bits}] [expr {[lindex $single [expr {$index % $bits}]] + $loads}]
    set copy_loads [expr {max($copy_loads, $loads)}]
  }
  set fanout_single [tcl::mathfunc::max {*}$single]

  set verdict [expr {$copy_widest > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "  $register: $copies copies, $bits bits each, $fanout_single loads for one register,\
    at most $copy_loads on one copy, widest net $copy_widest sinks on $widest_flop,\
    $::scan_pins scan inputs left out $verdict"
  lappend rows [list $register $copies $bits $fanout_single $copy_loads $copy_widest $limit $run \
    "$reason. Sinks are counted through inverters and buffers, without the next flip-flop's scan input, which is test wiring"]
}

if {[llength $groups] == 0} {
  puts "clone_record: no group to measure FAIL"
  exit 1
}
if {$failures} {
  puts "clone_record: $failures of [llength $groups] groups failed, $output not written FAIL"
  exit 1
}

# record
set channel [open $output w]
puts $channel "register,copies,bits,fanout_single,loads_per_copy_max,fanout_per_copy_max,limit,run,reason"
foreach row $rows {
  set fields {}
  foreach field $row {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend fields $field
  }
  puts $channel [join $fields ,]
}
close $channel
puts "clone_record: [llength $groups] groups within $limit sinks a copy, $output written PASS"
exit 0
