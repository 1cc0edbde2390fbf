# leaf nets of the register tree under clk, behind buffers only
set block [ord::get_db_block]
set leaves {}
set pending [list [$block findNet clk]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      # the tree's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend pending $output
      }
    } elseif { [$inst isCore] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] } {
      incr registers
    }
  }
  if { $registers > 0 } {
    lappend leaves $net
  }
}

# each SRAM clock pin joins the nearest leaf with room for one more sink
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if { [$net getITermCount] >= 24 } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [$driver getAvgXY] found x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $best eq "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  utl::info FLW 782 "[[$iterm getInst] getName]/clk on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}

# budgets and latencies from the built tree
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]
source flow/scan_restitch.tcl
estimate_parasitics -placement
set ::slack_stage "cts, before repair"
source flow/slack_report.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set ::slack_stage "cts, after repair"
source flow/slack_report.tcl
report_clock_skew
