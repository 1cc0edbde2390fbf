# the database is flat, so an instance is returned as the prefix of its cells' names, with
# brackets escaped as the database stores them
proc instances_of_module { netlist top wanted } {
  set file [open $netlist r]
  set module ""
  set hdlname ""
  set children [dict create]
  set base_names [dict create]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\(\* hdlname = "([^"]+)" \*\)} $line -> name] } {
      set hdlname $name
    } elseif { [regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name] } {
      set module [string trimleft $name "\\"]
      # slang names each instance's module after its path, as rast_sync$rast.u_ring.u_sync
      set base [lindex [split $module "\$"] 0]
      dict set base_names $module [expr { $hdlname eq "" ? $base : $hdlname }]
      dict set children $module {}
      set hdlname ""
    } elseif { ![regexp {^\s*\(\*} $line] } {
      set hdlname ""
      if { [regexp {^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name] } {
        dict lappend children $module [list [string trimleft $type "\\"] [string trimleft $name "\\"]]
      }
    }
  }
  close $file

  set found {}
  set pending [list [list $top ""]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] module path
    set pending [lrange $pending 1 end]
    foreach child [dict get $children $module] {
      lassign $child type name
      if { ![dict exists $children $type] } {
        continue
      }
      set child_path [expr { $path eq "" ? $name : "$path/$name" }]
      if { [dict get $base_names $type] eq $wanted } {
        lappend found [string map {[ \\[ ] \\]} $child_path]
      }
      lappend pending [list $type $child_path]
    }
  }
  return $found
}

proc inside_any { name prefixes } {
  foreach prefix $prefixes {
    if { [string first "$prefix/" $name] == 0 } {
      return 1
    }
  }
  return 0
}
