# Timing views are written one corner per run, because with both corners loaded the
# fast view takes the slow clock-to-output and hides hold at the top. The SDC is read
# without its driving cells, which write_timing_model would otherwise add to every arc.
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set source [open constraints/rast_func.sdc r]
set sdc [open $views/rast_func_no_driver.sdc w]
while { [gets $source line] >= 0 } {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
source $views/rast_func_no_driver.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name rast_$corner $views/rast_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/rast.lef
  write_verilog $views/rast.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/rast.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/rast.gds
  file copy -force constraints/rast_func.sdc $views/rast_func.sdc
  file copy -force constraints/rast_shift.sdc $views/rast_shift.sdc
}
