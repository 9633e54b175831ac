# expect: pins_frozen
# s_axis_tdata[0] moved 10 um east along the north edge
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm s_axis_tdata\[0\]] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 10.0 }]
set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
place_pin -pin_name s_axis_tdata\[0\] -layer $layer -location [list $x $y] -force_to_die_boundary
