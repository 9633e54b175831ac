# Supply pins at the met5 strap ends only
#
# pdngen puts each whole met5 strap into its net's pin, beside the two squares
# at the die edges. The SoC feeds the grid at those squares alone, and the IR
# analysis takes every pin shape as a source, so the strap boxes are dropped.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set ends 0
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at_edge [expr { [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] }]
      if { [[$box getTechLayer] getName] == "met5" && $at_edge && [$box getDX] < [$die dx] / 2 } {
        incr ends
      } else {
        odb::dbBox_destroy $box
        incr dropped
      }
    }
  }
  if { $ends == 0 || $ends % 2 != 0 } {
    utl::error FLW 945 "$name has $ends met5 end squares at the die edges."
  }
  utl::info FLW 946 "$name pin: $ends end squares kept, $dropped strap boxes dropped."
}

source $::env(FLOW_DIR)/scripts/grid_check.tcl
