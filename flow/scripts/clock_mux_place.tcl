# Clock mux cells fixed beside the clock pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set pin [lindex [[$block findBTerm clk_a] getBPins] 0]
set pin_x [[$pin getBBox] xCenter]

proc overlaps_fixed { row_insts x_min x_max } {
  foreach box $row_insts {
    lassign $box left right
    if { $x_min < $right && $x_max > $left } {
      return 1
    }
  }
  return 0
}

set row_index 0
foreach row [$block getRows] {
  set rows([[$row getBBox] yMin]) $row
}
set row_keys [lsort -integer [array names rows]]

# Left to the placer, the gates, OR and scan muxes drifted 500 um into the core
# and took 3 ns of the 3.5 ns insertion budget before the tree began. They go
# into the first rows above the clock pins, on sites that the taps left free.
set cells {u_gate_a u_gate_b u_or u_scan_mux u_fab_mux}
set placed 0
foreach row_y [lrange $row_keys 1 3] {
  set row $rows($row_y)
  set site_width [[$row getSite] getWidth]
  set row_insts {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isPlaced] && [$box yMin] < $row_y + [[$row getSite] getHeight] && [$box yMax] > $row_y } {
      lappend row_insts [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr { [[$row getBBox] xMin] + (($pin_x - [[$row getBBox] xMin]) / $site_width) * $site_width }]
  while { $placed < [llength $cells] && $x < $pin_x + 40 * $site_width } {
    set inst [$block findInst u_clock_mux.[lindex $cells $placed]]
    set width [[$inst getMaster] getWidth]
    if { [overlaps_fixed $row_insts $x [expr { $x + $width }]] } {
      incr x $site_width
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend row_insts [list $x [expr { $x + $width }]]
    incr x $width
    incr placed
  }
}
if { $placed != [llength $cells] } {
  utl::error FLW 938 "Placed $placed of [llength $cells] clock mux cells beside the clock pins."
}
utl::info FLW 939 "Clock mux cells fixed beside the clock pins."
