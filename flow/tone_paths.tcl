source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]

# cells that the tone ECO added, by their names
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_(ring|cfg_cdc|tile_wr)/(tone_|ring_tone\$|cfg_tone\$)} [$inst getName]] } {
    lappend added [$inst getName]
  }
}
if { [llength $added] == 0 } {
  utl::error FLW 930 "no cell of the tone ECO in 6_final.odb"
}

set report $::env(REPORTS_DIR)/tone_paths.rpt
file delete $report
foreach corner {slow fast} side {max min} {
  report_checks -through [get_cells $added] -path_delay $side -scenes $corner \
    -group_path_count 8 -format end >> $report
}
foreach corner {slow fast} side {max min} {
  report_checks -through [get_cells $added] -path_delay $side -scenes $corner \
    -fields {slew cap fanout} -digits 1 >> $report
}
