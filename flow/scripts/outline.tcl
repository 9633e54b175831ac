# Outline check: the fixed core against the starting utilization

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

# The outline was derived from the trial synthesis at 48% and 3:2, and fixed
# at RTL freeze. A netlist that has grown or shrunk by more than half a point
# of utilization needs a new derivation, not a silent new outline.
lassign $::env(CORE_AREA) x1 y1 x2 y2
set core_area [expr { ($x2 - $x1) * ($y2 - $y1) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
utl::info FLW 920 [format "Outline: core %.2f x %.2f um, cells %.0f um2 + macros %.0f um2 give %.2f%%" \
  [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $cell_area $macro_area $utilization]
if { abs($utilization - $::env(TARGET_UTILIZATION)) > 0.5 } {
  utl::error FLW 921 [format "Starting utilization %.2f%% is off the %s%% of the fixed outline." \
    $utilization $::env(TARGET_UTILIZATION)]
}
