# parasitics per corner
set spef $::env(RESULTS_DIR)/6_final.spef
set ::slack_stage "final, estimated"
if { [file exists $spef] } {
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
  set ::slack_stage "final, extracted"
}
source flow/slack_report.tcl

# worst paths and the tree
set report $::env(REPORTS_DIR)/rast_final_timing.rpt
foreach name [sta::scenes] {
  report_checks -path_delay max -scenes $name -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $name -fields {slew cap fanout} -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_design_area >> $report

# routed layout
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.1 {*}$hidden $::env(REPORTS_DIR)/rast_routed.png
