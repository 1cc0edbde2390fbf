set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# tracks clear of supply straps, so that every pin leaves the edge straight
proc free_tracks { layer_name low high } {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  set grid [$block findTrackGrid $layer]
  set coords [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set clearance [expr { 2 * [$layer getPitch] }]

  set blocked {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer } {
          continue
        }
        if { $horizontal } {
          lappend blocked [list [expr { [$box yMin] - $clearance }] [expr { [$box yMax] + $clearance }]]
        } else {
          lappend blocked [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
        }
      }
    }
  }

  set free {}
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  foreach coord $coords {
    if { $coord < $low || $coord > $high } {
      continue
    }
    set clear 1
    foreach span $blocked {
      if { $coord >= [lindex $span 0] && $coord <= [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $coord
    }
  }
  return $free
}

# one pin per stride
proc place_pin_row { pins layer tracks stride edge_coord horizontal size } {
  if { [llength $tracks] < [expr { ([llength $pins] - 1) * $stride + 1 }] } {
    utl::error FLW 730 "not enough free $layer tracks for [llength $pins] pins at stride $stride"
  }
  set index 0
  foreach pin $pins {
    set coord [microns [lindex $tracks [expr { $index * $stride }]]]
    if { $horizontal } {
      set location [list $edge_coord $coord]
    } else {
      set location [list $coord $edge_coord]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# passthrough on M6, each bit pair at one height
set tracks [free_tracks M6 [expr { [microns [$core yMin]] + 1 }] [expr { [microns [$core yMax]] - 1 }]]
set stride [expr { [llength $tracks] / 256 }]
set start [expr { ([llength $tracks] - 255 * $stride - 1) / 2 }]
set tracks [lrange $tracks $start end]
place_pin_row [bus pass_in 256] M6 $tracks $stride $die_left 1 {0.384 0.032}
place_pin_row [bus pass_out 256] M6 $tracks $stride $die_right 1 {0.384 0.032}

# macro boxes by wrapper
set boxes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {(?:^|/)(u_(?:edge|feat|tile)[01])/} [$inst getName] -> key] } {
    dict set boxes $key [$inst getBBox]
  }
}

# fill and tile, north edge
set channel_left [microns [[dict get $boxes u_edge0] xMax]]
set channel_right [microns [[dict get $boxes u_edge1] xMin]]
set north_pins [concat {fill_valid fill_ready fill_sel fill_last} [bus fill_data 64] {tile_start tile_done}]
set tracks [free_tracks M5 [expr { $channel_left + 1 }] [expr { $channel_right - 1 }]]
set stride [expr { min(5, [llength $tracks] / [llength $north_pins]) }]
set start [expr { ([llength $tracks] - ([llength $north_pins] - 1) * $stride - 1) / 2 }]
place_pin_row $north_pins M5 [lrange $tracks $start end] $stride $die_top 0 {0.024 0.24}

# formatter, east edge
set east_pins [concat {fmt_valid fmt_ready fmt_last} [bus fmt_data 64]]
set centre [expr { ([microns [[dict get $boxes u_tile0] yMin]] + [microns [[dict get $boxes u_tile0] yMax]]) / 2 }]
set half_span [expr { [llength $east_pins] * 0.384 / 2 + 1 }]
set tracks [free_tracks M4 [expr { $centre - $half_span }] [expr { $centre + $half_span }]]
place_pin_row $east_pins M4 $tracks 8 $die_right 1 {0.24 0.024}

# south-west pins
set south_pins [concat ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32] \
  {ring_clk ring_rst_n clk rst_n scan_en test_mode} [bus scan_in 8] [bus scan_out 8]]
set left [expr { [microns [$core xMin]] + 4 }]
set tracks [free_tracks M5 $left [expr { $left + [llength $south_pins] * 0.5 }]]
place_pin_row $south_pins M5 $tracks 5 $die_bottom 0 {0.024 0.24}

# unplaced ports
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 731 "port [$bterm getName] has no place"
  }
}
