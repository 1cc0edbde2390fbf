source flow/hierarchy.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macros by wrapper
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {(?:^|/)(u_(?:edge|feat|tile)[01])/} [$inst getName] -> key] } {
    dict set macros $key $inst
  }
}
foreach key {u_edge0 u_edge1 u_feat0 u_feat1 u_tile0 u_tile1} {
  if { ![dict exists $macros $key] } {
    utl::error FLW 720 "no macro found under $key"
  }
}

proc macro_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# rows narrower than 14 um get no taps, so columns and channels keep 14 um after the
# 2.16 um row halos
set row_halo $::env(MACRO_ROWS_HALO_X)
set edge_column [expr { 14.26 + $row_halo }]
set bin_channel 19.44
set tile_channel [expr { 14.26 + 2 * $row_halo }]
set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# origins round outwards to the site grid, which puts the macro pins on M4 tracks
proc on_site_grid { x origin site direction } {
  set sites [expr { ($x - $origin) / $site }]
  set sites [expr { $direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6) }]
  return [expr { $origin + $sites * $site }]
}

set edge0 [dict get $macros u_edge0]
set feat0 [dict get $macros u_feat0]
set edge1 [dict get $macros u_edge1]
set feat1 [dict get $macros u_feat1]
set tile0 [dict get $macros u_tile0]
set tile1 [dict get $macros u_tile1]

# bin store columns, pins facing the channel (MY turns them east)
# abutted, the edge bank's lowest M4 pin lies 0.048 um above the feature bank's M4
# obstruction and breaks M4 spacing (route-2), so the banks stand one grid step apart
set bin_west_x [on_site_grid [expr { $core_left + $edge_column }] $core_left $site up]
set bin_east_x [on_site_grid [expr { $bin_west_x + [macro_width $edge0] + $bin_channel }] $core_left $site up]
set bank_gap 2.16
set edge_y [expr { $core_top - [macro_height $edge0] }]
set feat_y [expr { $edge_y - $bank_gap - [macro_height $feat0] }]
place_macro -macro_name [$edge0 getName] -location [list $bin_west_x $edge_y] -orientation MY
place_macro -macro_name [$feat0 getName] -location [list $bin_west_x $feat_y] -orientation MY
place_macro -macro_name [$edge1 getName] -location [list $bin_east_x $edge_y] -orientation R0
place_macro -macro_name [$feat1 getName] -location [list $bin_east_x $feat_y] -orientation R0

# tile buffers, flush north
set tile1_x [on_site_grid [expr { $core_right - $edge_column - [macro_width $tile1] }] $core_left $site down]
set tile0_x [on_site_grid [expr { $tile1_x - $tile_channel - [macro_width $tile0] }] $core_left $site down]
set tile_y [expr { $core_top - [macro_height $tile0] }]
place_macro -macro_name [$tile0 getName] -location [list $tile0_x $tile_y] -orientation MY
place_macro -macro_name [$tile1 getName] -location [list $tile1_x $tile_y] -orientation R0

foreach key [dict keys $macros] {
  set inst [dict get $macros $key]
  set box [$inst getBBox]
  utl::info FLW 721 [format "%s at %.3f %.3f to %.3f %.3f, %s" $key \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# passthrough stage 1 is fenced at the west edge and stage 2 at the east, so that the bus
# crosses the block once
set pass_cells [instances_of_module $::env(RESULTS_DIR)/1_2_yosys.v rast rast_pass]
set pass_width 3.24
set stage1 [odb::dbRegion_create $block pass_stage1]
odb::dbBox_create $stage1 [ord::microns_to_dbu $core_left] [$core yMin] \
  [ord::microns_to_dbu [expr { $core_left + $pass_width }]] [$core yMax]
$stage1 setRegionType EXCLUSIVE
set stage2 [odb::dbRegion_create $block pass_stage2]
odb::dbBox_create $stage2 [ord::microns_to_dbu [expr { $core_right - $pass_width }]] [$core yMin] \
  [ord::microns_to_dbu $core_right] [$core yMax]
$stage2 setRegionType EXCLUSIVE

# stage 1 takes D from a port
set count1 0
set count2 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || ![inside_any [$inst getName] $pass_cells] } {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if { $data ne "NULL" && [llength [$data getBTerms]] > 0 } {
    $stage1 addInst $inst
    incr count1
  } else {
    $stage2 addInst $inst
    incr count2
  }
}
utl::info FLW 722 "passthrough registers fenced: $count1 west, $count2 east"
