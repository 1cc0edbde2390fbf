# skipped once DIE_AREA and CORE_AREA freeze the outline
if { ![env_var_exists_and_non_empty DIE_AREA] } {

  # synthesized area
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }

  # 2:1 die for the starting utilization
  set core_target [expr { ($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION) }]

  # the core top must lie on the row grid (0.27 um) and the M4 track grid (0.048 um) so that
  # macros flush with it keep their pins on tracks, hence 2.16 um steps from 3.24 um
  set margin 1.08
  set step 2.16
  set height [expr { $step + $margin }]
  while { (2 * $height - 2 * $margin) * ($height - 2 * $margin) < $core_target } {
    set height [expr { $height + $step }]
  }
  set width [expr { 2 * $height }]
  set core_area [expr { ($width - 2 * $margin) * ($height - 2 * $margin) }]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $width - $margin }] [expr { $height - $margin }]]
  utl::info FLW 700 [format "cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}
