set ::slack_stage "global route"
source flow/slack_report.tcl

# congestion map
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.1 {*}$hidden -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(REPORTS_DIR)/rast_grt_congestion.png
