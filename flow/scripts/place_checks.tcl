# Checks after global placement, where CI stops: constraints, macros, supplies

# Every endpoint constrained and every register clocked
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks] } {
  utl::error FLW 950 "Unconstrained endpoints or unclocked registers, listed above."
}

# Macros inside the core, on the grid, and clear of the edge and of each other
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set gap [expr { round($::env(MACRO_CHANNEL_MIN) * $dbu) }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isPlaced] } {
    lappend faults "$name is not placed"
    continue
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [$box xMin] - [$core xMin] < $gap || [$box yMin] - [$core yMin] < $gap
       || [$core xMax] - [$box xMax] < $gap || [$core yMax] - [$box yMax] < $gap } {
    lappend faults "$name is outside the core or closer than $::env(MACRO_CHANNEL_MIN) um to its edge"
  }
  foreach other $macros {
    if { $other == $macro || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    set apart_x [expr { max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]) }]
    set apart_y [expr { max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]) }]
    if { max($apart_x, $apart_y) < $gap } {
      lappend faults "$name and [$other getName] overlap or stand closer than $::env(MACRO_CHANNEL_MIN) um"
    }
  }
}
if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "Macro: $fault"
  }
  utl::error FLW 951 "[llength $faults] macro placement faults."
}
utl::info FLW 952 "[llength $macros] macros legal."

# Buffers added since the floorplan need their supplies too
global_connect
source $::env(FLOW_DIR)/scripts/grid_check.tcl
