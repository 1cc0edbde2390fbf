# Scan chains stitched again once the tree exists. The chains stitched after global
# placement follow location only, so a neighbour in the chain often hangs on another leaf
# of the tree, and each such step needed hold buffers on its scan input (route-1: 4,063
# of 6,615 hold buffers after the tree served scan inputs). Here each chain keeps its
# ports, its clock and its length, and runs through its registers leaf by leaf: the leaves
# in bands across the core, the registers of a leaf in narrow bands. A step then changes
# leaf once for about every twenty registers.
source flow/scan_lib.tcl

set synchronizers [instances_of_module $::env(RESULTS_DIR)/1_2_yosys.v rast rast_sync]

# The port's net, or the net behind the buffers that the flow put after the port.
proc chain_head { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
        if { $next ne "" } {
          utl::error FLW 790 "scan_in\[$index\] fans out to several buffers"
        }
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next eq "" } {
      return $net
    }
    set net $next
  }
}

# The pin that the last register's output joins: the port, or the input of the first of
# the buffers that the flow put ahead of it. The walk stops at a net with other loads,
# since repair may have buffered the old last register's output for its logic too.
proc chain_tail { index } {
  set block [ord::get_db_block]
  set tail [$block findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  set ports 1
  while { 1 } {
    set driver ""
    set other_loads [expr { [llength [$net getBTerms]] - $ports }]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] && $iterm ne $tail } {
        incr other_loads
      }
    }
    if { $other_loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $tail
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
    set ports 0
  }
}

proc restitch { chain index } {
  set previous [chain_head $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set pin [chain_tail $index]
  set old [$pin getNet]
  $pin disconnect
  if { [string match *dbBTerm* $pin] } {
    # a net left behind keeps no port's name, or the netlist would join it to the port
    if { [$old getName] eq [$pin getName] } {
      $old rename "scan_out_logic_$index"
    }
    set pin [port_buffer $pin $index]
  }
  $pin connect $previous
}

# The port took the old last register's net along with its logic, so it gets a buffer
# of its own, placed at the pin for detailed_placement to legalize.
proc port_buffer { bterm index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set net [odb::dbNet_create $block [$bterm getName]]
  if { $net eq "NULL" } {
    utl::error FLW 792 "a net named [$bterm getName] is left on logic"
  }
  $bterm connect $net
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# registers by leaf net; the leaves ordered by their drivers' places
proc leaf_order { registers } {
  set by_leaf [dict create]
  set driver_net [dict create]
  set drivers {}
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if { ![dict exists $by_leaf $net] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [$iterm getInst]
          dict set driver_net [$iterm getInst] $net
        }
      }
    }
    dict lappend by_leaf $net $inst
  }
  if { [llength $drivers] != [dict size $by_leaf] } {
    utl::error FLW 791 "[dict size $by_leaf] leaf nets but [llength $drivers] drivers"
  }
  set ordered {}
  foreach driver [serpentine $drivers 10.8] {
    lappend ordered {*}[serpentine [dict get $by_leaf [dict get $driver_net $driver]] 1.08]
  }
  return $ordered
}

# same chains and ports as after placement, new order
lassign [scan_registers_by_clock] ring_registers core_registers
stitch_chains [leaf_order $core_registers] [leaf_order $ring_registers] $synchronizers restitch
