# worst slack per corner
set file [open $::env(REPORTS_DIR)/rast_slack.txt a]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set setup [sta::worst_slack_scene $scene max]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set line [format "%-28s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f" \
    $::slack_stage $name [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  puts $file $line
  utl::info FLW 783 $line
}
close $file
