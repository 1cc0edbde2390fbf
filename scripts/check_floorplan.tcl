#!/bin/sh
# openroad takes no script arguments, so the shell passes them in the environment \
CHECK_ARGS="$*" exec openroad -exit -no_init -no_splash -threads 1 "$0"

set usage "usage: check_floorplan.tcl DESIGN.odb|DESIGN.def \[-config flow/config.mk\] \[-before_scan\]"
if {![info exists ::env(CHECK_ARGS)]} {
  set ::env(CHECK_ARGS) ""
}
set design ""
set config flow/config.mk
set before_scan 0
set words $::env(CHECK_ARGS)
while {[llength $words]} {
  set words [lassign $words word]
  switch -- $word {
    -config { set words [lassign $words config] }
    -before_scan { set before_scan 1 }
    default { set design $word }
  }
}
if {$design eq ""} {
  puts $usage
  exit 2
}
if {![file readable $design]} {
  puts "check_floorplan: cannot read $design FAIL"
  exit 1
}

source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $design rast check_floorplan]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed {}

proc um {value} {
  return [expr {double($value) / $::micron}]
}

proc report {target passed text} {
  puts "$target: $text [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} {
    lappend ::failed $target
  }
}

# flow settings
set settings {}
set layer_faults {}
proc read_settings {file} {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*include\s+(\S+)} $line -> included] && [file readable $included]} {
      read_settings $included
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+)} $line -> key value]} {
      dict set ::settings $key $value
    }
  }
  close $handle
}
if {[file readable $config]} {
  read_settings $config
  foreach {key wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    if {$value ne $wanted} {
      lappend layer_faults "$key $value in $config"
    }
  }
} else {
  lappend layer_faults "cannot read $config"
}

# starting utilization
# the port, tie and fanout buffers that the flow adds before placement ends raise the figure
# by about a point over the synthesized area, so 53% is held within 2 points
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - 53.0) <= 2.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target 53 +/- 2)" $utilization $cell_area $macro_area $core_area]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
report outline [expr {abs($aspect - 2.0) <= 0.02}] \
  [format "die %.2f x %.2f um, west-east to north-south %.3f (target 2 +/- 1%%)" [um [$die dx]] [um [$die dy]] $aspect]

# row strips beside macros
# a strip, the gap to the core edge or the next macro less the halos, is either empty or at
# least 14 um wide because narrower rows get no taps, and the west and east edge columns
# must exist
proc halo {inst side} {
  set axis [expr {$side in {west east} ? "X" : "Y"}]
  set rows 0
  if {[dict exists $::settings MACRO_ROWS_HALO_$axis]} {
    set rows [expr {round([dict get $::settings MACRO_ROWS_HALO_$axis] * $::micron)}]
  }
  set box [$inst getHalo]
  if {$box eq "NULL"} {
    return $rows
  }
  return [expr {max($rows, [dict get [list west [$box xMin] south [$box yMin] east [$box xMax] north [$box yMax]] $side])}]
}

proc strip {inst side} {
  set box [$inst getBBox]
  set opposite [dict get {west east east west south north north south} $side]
  switch $side {
    west { set gap [expr {[$box xMin] - [$::core xMin]}] }
    east { set gap [expr {[$::core xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$::core yMin]}] }
    north { set gap [expr {[$::core yMax] - [$box yMax]}] }
  }
  set width [expr {$gap - [halo $inst $side]}]
  set facing core
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {$side in {west east}} {
      set beside [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
      set apart [expr {$side eq "west" ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
    } else {
      set beside [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
      set apart [expr {$side eq "south" ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
    }
    if {$beside && $apart >= 0 && $apart < $gap} {
      set gap $apart
      set width [expr {$apart - [halo $inst $side] - [halo $other $opposite]}]
      set facing [$other getName]
    }
  }
  return [list [um $width] $facing]
}

set narrow {}
set narrowest ""
foreach inst $macros {
  foreach side {west east south north} {
    lassign [strip $inst $side] width facing
    set edge_column [expr {$facing eq "core" && $side in {west east}}]
    if {($width > 0.0 || $edge_column) && ($narrowest eq "" || $width < [lindex $narrowest 0])} {
      set narrowest [list $width "[$inst getName] $side"]
    }
    if {($width > 0.0 || $edge_column) && $width < 14.0} {
      lappend narrow [format "%s %s %.2f um" [$inst getName] $side $width]
    }
  }
}
if {[llength $narrow]} {
  report strips 0 "[llength $narrow] under 14 um: [join $narrow {, }]"
} elseif {$narrowest ne ""} {
  report strips 1 [format "narrowest %.2f um, %s (at least 14 um)" {*}$narrowest]
} else {
  report strips 0 "no macro found"
}

# macro orientation
# pins face the channel of their group or the lanes at the centre, across at least 14 um
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set groups [dict create]
foreach inst $macros {
  set name [[$inst getMaster] getName]
  dict lappend groups [expr {$name eq "fakeram_256x128" ? "tile buffers" : "bin store"}] $inst
}
set misplaced {}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
dict for {group members} $groups {
  set columns [lsort -unique [lmap inst $members { [$inst getBBox] xMin }]]
  set group_middle [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns] + [[[lindex $members 0] getMaster] getWidth]) / 2.0}]
  foreach inst $members {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set wanted {}
    if {[llength $columns] > 1} {
      lappend wanted [expr {$centre < $group_middle ? "east" : "west"}]
    }
    if {$group eq "tile buffers" || [llength $columns] == 1} {
      lappend wanted [expr {$centre < $core_middle ? "east" : "west"}]
    }
    set side [pin_side $inst]
    lassign [strip $inst $side] width facing
    if {$side ni $wanted || $width < 14.0} {
      lappend misplaced [format "%s (%s, %s) pins %s across %.2f um" [$inst getName] $group [$inst getOrient] $side $width]
    }
  }
}
report macros [expr {[llength $macros] == 6 && ![llength $misplaced]}] \
  "[llength $macros] of 6 placed[expr {[llength $misplaced] ? ", [join $misplaced {, }]" : ", pins facing their channels"}]"

# pin sides by interface
proc edge_of {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
                          south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      if {$side eq "south"} {
        set side [expr {$x < ([$::die xMin] + [$::die xMax]) / 2 ? "south-west" : "south-east"}]
      }
      lappend sides $side
    }
  }
  return [lsort -unique $sides]
}

set expected {fill_* north tile_* north fmt_* east pass_in* west pass_out* east
              ring_* south-west clk south-west rst_n south-west scan_* south-west test_mode south-west}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $expected {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set found [edge_of $bterm]
  incr placed [expr {[llength $found] > 0}]
  if {$found ne $wanted} {
    lappend wrong "$name on [expr {[llength $found] ? [join $found /] : "no edge"}], not $wanted"
  }
}
report pins [expr {$placed > 0 && ![llength $wrong]}] \
  "$placed placed, [llength $wrong] on a wrong side[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"

# passthrough bit pairs
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [format "%.3f um %s" [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
}

set unequal {}
for {set bit 0} {$bit < 256} {incr bit} {
  set west [pin_place "pass_in\[$bit\]"]
  set east [pin_place "pass_out\[$bit\]"]
  if {$west eq "" || $west ne $east} {
    lappend unequal "$bit ([expr {$west eq "" ? "missing" : $west}] against [expr {$east eq "" ? "missing" : $east}])"
  }
}
report passthrough [expr {![llength $unequal]}] \
  "[expr {256 - [llength $unequal]}] of 256 bit pairs at equal height and layer[expr {[llength $unequal] ? ", not bits [join [lrange $unequal 0 4] {, }]" : ""}]"

# routing and supply layers
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL"} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend layer_faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach wanted {M8 M9} {
  if {$wanted ni $supply_layers} {
    lappend layer_faults "no supply strap on $wanted"
  }
}
report layers [expr {![llength $layer_faults]}] \
  "signal M2 to M7, supplies on M8 and M9[expr {[llength $layer_faults] ? ": [join [lsort -unique $layer_faults] {, }]" : ""}]"

# scan chains
# followed through buffers and lockup latches
proc clock_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

proc next_in_chain {net} {
  set waiting [list $net]
  for {set depth 0} {$depth < 8 && [llength $waiting]} {incr depth} {
    set onward {}
    foreach net $waiting {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend onward [$out getNet]
            }
          }
        }
      }
    }
    set waiting $onward
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted_clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in port"
    continue
  }
  set step [next_in_chain [$port getNet]]
  if {[lindex $step 0] ne "flop"} {
    continue
  }
  incr stitched
  set length 0
  set clocks {}
  set last ""
  set seen [dict create]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[dict exists $seen $inst]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen $inst 1
    incr length
    set last $inst
    set clocks [lsort -unique [concat $clocks [clock_of [$inst findITerm CLK]]]]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set step [next_in_chain [$output getNet]]
  }
  incr chained $length
  if {$step ne [list port "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain breaks after [$last getName]"
  }
  if {$clocks ne [list $wanted_clock]} {
    lappend chain_faults "chain $chain on [join $clocks { and }], not $wanted_clock"
  }
  if {[string match *sync_stage1* [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
}
if {$stitched == 0 && ![llength $chain_faults]} {
  report scan [expr {$before_scan}] "not stitched[expr {$before_scan ? ", allowed before the scan stage" : ""}]"
} else {
  if {$stitched < 8} {
    lappend chain_faults "[expr {8 - $stitched}] chains not stitched"
  }
  if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops on chains"
  }
  report scan [expr {![llength $chain_faults]}] \
    "$stitched chains, $chained of $scan_flops scan flops[expr {[llength $chain_faults] ? ": [join $chain_faults {, }]" : ", 7 on clk and 1 on ring_clk"}]"
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
puts "check_floorplan: [expr {8 - [llength $failed]}] of 8 targets met[expr {[llength $failed] ? ", not [join $failed {, }]" : ""}] $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
