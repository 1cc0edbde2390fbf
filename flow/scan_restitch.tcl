source flow/scan_lib.tcl

set synchronizers [instances_of_module $::env(RESULTS_DIR)/1_2_yosys.v rast rast_sync]

# scan_in net past any port buffers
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

# the walk back from scan_out stops at a net with other loads, since repair may have
# buffered the old last register's output for its logic too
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

# the port kept the old last register's net and its logic, so it gets a buffer of its
# own at the pin, for detailed_placement to legalize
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

# registers leaf by leaf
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

# chains stitched by location alone change clock leaf at many steps, and each such step
# needed hold buffers on its scan input (4,063 of 6,615 hold buffers after the tree in
# route-1), so each chain keeps its ports, clock and length and is rerun leaf by leaf
lassign [scan_registers_by_clock] ring_registers core_registers
stitch_chains [leaf_order $core_registers] [leaf_order $ring_registers] $synchronizers restitch
