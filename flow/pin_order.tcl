read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# west and east edge pins
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$box xMin] == [$die xMin] } {
        set edge west
      } elseif { [$box xMax] == [$die xMax] } {
        set edge east
      } else {
        continue
      }
      lappend rows [list $edge $y [$bterm getName] [[$box getTechLayer] getName] $x]
    }
  }
}

set file [open $::env(RESULTS_DIR)/rast_pin_order.csv w]
puts $file "edge,pin,layer,x_um,y_um"
foreach row [lsort -index 0 -decreasing [lsort -index 1 -integer $rows]] {
  lassign $row edge y name layer x
  puts $file [format "%s,%s,%s,%.3f,%.3f" $edge $name $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file
utl::info FLW 740 "[llength $rows] pins written to rast_pin_order.csv"
