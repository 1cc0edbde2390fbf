set report [lindex $argv 0]
set file [open $report r]
set text [read $file]
close $file

# top-level instances
set table [string range $text [string first "=== design hierarchy ===" $text] end]
set units [dict create]
set total ""
foreach line [split $table "\n"] {
  if { ![regexp {^\s+(\d+)\s+(\S+)( +)(\S+)$} $line -> cells area indent name] } {
    continue
  }
  if { $name eq "rast" } {
    set total [list $cells $area]
  } elseif { [string length $indent] == 1 && [regexp {\$rast\.([^.]+(?:\.[^.]+)?)$} $name -> path] } {
    dict set units $path [list $cells $area]
  }
}

set lane_cells 0
set lane_area 0.0
set lane_count 0
puts [format "%-28s %8s %10s" unit cells area_um2]
foreach path [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $path] cells area
  puts [format "%-28s %8d %10.1f" $path $cells $area]
  if { [string match "g_lane*" $path] } {
    incr lane_cells $cells
    set lane_area [expr { $lane_area + $area }]
    incr lane_count
  }
}
puts [format "%-28s %8d %10.1f" "lanes ($lane_count)" $lane_cells $lane_area]
regexp {Chip area for top module '[^']*': ([\d.]+)} $text -> total_area
puts [format "%-28s %8d %10.1f" total [lindex $total 0] $total_area]
