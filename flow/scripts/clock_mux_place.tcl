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

# The scan muxes drive the roots of both trees. As mux2_8 they reach the roots
# 0.16 ns sooner than the RTL's mux2_4 (3.57 against 3.42 ns of clk_core
# insertion on the same tree), so the flow sizes them up here.
replace_cell u_clock_mux.u_scan_mux sky130_fd_sc_hd__mux2_8
replace_cell u_clock_mux.u_fab_mux sky130_fd_sc_hd__mux2_8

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

# Clock port buffers
#
# Each clock port drives one clkbuf_8 in the first row, above its pin, and the
# mux cells and the mux synchronizers hang below it, so no port drives a
# register or a mux input across the die's edge.
set row $rows([lindex $row_keys 0])
set row_y [[$row getBBox] yMin]
set site_width [[$row getSite] getWidth]
set row_insts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && [$box yMin] < $row_y + [[$row getSite] getHeight] && [$box yMax] > $row_y } {
    lappend row_insts [list [$box xMin] [$box xMax]]
  }
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set width [$buffer_master getWidth]
foreach clock {clk_a clk_b clk_scan clk_fab} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr { [[$row getBBox] xMin] + (([$pin_box xCenter] - $width / 2 - [[$row getBBox] xMin]) / $site_width) * $site_width }]
  set start $x
  while { [overlaps_fixed $row_insts $x [expr { $x + $width }]] } {
    incr x $site_width
    if { $x > $start + 60 * $site_width } {
      utl::error FLW 940 "No free sites for the $clock port buffer."
    }
  }
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $clock -load_pins $loads \
    -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($row_y) / [$block getDbUnitsPerMicron] }]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered]
  set inst [sta::sta_to_db_inst $buffer]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend row_insts [list $x [expr { $x + $width }]]
}
utl::info FLW 941 "Clock port buffers fixed above the clock pins."
