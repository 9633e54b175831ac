# Core outline from the synthesized area, 3:2 at the starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set aspect $::env(TARGET_ASPECT)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_width [expr { round(sqrt($core_area * $aspect) / $site_width) * $site_width }]
set core_height [expr { round(sqrt($core_area / $aspect) / $row_height) * $row_height }]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

utl::info FLW 920 [format "Outline: cells %.0f um2 + macros %.0f um2 at %.0f%% gives %.0f um2,\
 core %.2f x %.2f um" $cell_area $macro_area $::env(TARGET_UTILIZATION) $core_area \
  $core_width $core_height]
