# Antenna areas, supply feed points and met5 obstructions of the abstract
#
# Sourced by views.tcl on the abstract that write_abstract_lef left in
# $lef_path, with the routed block in $block.

# Antenna data of the cell and macro LEFs
set antenna {}
foreach cell_lef $::env(CELL_LEFS) {
  set file [open $cell_lef]
  set macro ""
  set pin ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
      set pin ""
    } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    } elseif { $pin != "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)\s*;} $line -> kind area] } {
      dict set antenna $macro $pin $kind [expr { [dict exists $antenna $macro $pin $kind] ?
        [dict get $antenna $macro $pin $kind] + $area : $area }]
    }
  }
  close $file
}

# Gate area behind each signal pin and diffusion area of its drivers and diodes
set pin_antenna {}
set bare {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    if { [dict exists $antenna $master $terminal ANTENNAGATEAREA] } {
      set gate [expr { $gate + [dict get $antenna $master $terminal ANTENNAGATEAREA] }]
    }
    if { [dict exists $antenna $master $terminal ANTENNADIFFAREA] } {
      set diffusion [expr { $diffusion + [dict get $antenna $master $terminal ANTENNADIFFAREA] }]
    }
  }
  set direction [$bterm getIoType]
  if { ($direction == "INPUT" && $gate == 0) || ($direction == "OUTPUT" && $diffusion == 0) } {
    lappend bare $name
  }
  set lines {}
  if { $gate > 0 } {
    lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
  }
  if { $diffusion > 0 } {
    lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
  }
  dict set pin_antenna $name $lines
}
if { [llength $bare] > 0 } {
  utl::error FLW 1220 "No antenna area found for [llength $bare] pins: [lrange $bare 0 9]"
}

# Supply pins at the met5 strap ends
#
# The supply pins hold only the end squares of the met5 straps (post_pdn.tcl),
# because the SoC feeds the grid there. They go into the LEF pin, and the
# strap between them becomes an obstruction.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}
proc lef_rect { box } {
  return "RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}
set supply_ports {}
set strap_ends {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at_edge [expr { [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] }]
      if { [[$box getTechLayer] getName] == "met5" && $at_edge && [$box getDX] < [$die dx] / 2 } {
        lappend ends $box
        lappend strap_ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $ends] == 0 } {
    utl::error FLW 1221 "$name has no met5 pin at the west or east edge."
  }
  set lines {}
  foreach box [lsort -command { apply { { a b } {
    expr { [$a yMin] != [$b yMin] ? [$a yMin] - [$b yMin] : [$a xMin] - [$b xMin] } } } } $ends] {
    lappend lines "    PORT" "      LAYER met5 ;" "        [lef_rect $box]" "    END"
  }
  dict set supply_ports $name $lines
}

# Met5 as drawn: the straps between their end squares, and the fill
set obstructions {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "met5" } {
        continue
      }
      set left [$box xMin]
      set right [$box xMax]
      foreach end $strap_ends {
        lassign $end x0 y0 x1 y1
        if { $y0 != [$box yMin] || $y1 != [$box yMax] } {
          continue
        }
        if { $x0 == $left } {
          set left $x1
        }
        if { $x1 == $right } {
          set right $x0
        }
      }
      lappend obstructions "RECT  [microns $left] [microns [$box yMin]] [microns $right] [microns [$box yMax]] ;"
    }
  }
}
set fill_box {}
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getName] != "met5" } {
    continue
  }
  set rect [$fill getRect]
  if { $fill_box == {} } {
    set fill_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  } else {
    lassign $fill_box x0 y0 x1 y1
    set fill_box [list [expr { min($x0, [$rect xMin]) }] [expr { min($y0, [$rect yMin]) }] \
      [expr { max($x1, [$rect xMax]) }] [expr { max($y1, [$rect yMax]) }]]
  }
}
# The met5 fill is 3 um squares 1.6 um apart, too close for a wire to pass
# between them, so it is one obstruction over its extent.
if { $fill_box != {} } {
  lassign $fill_box x0 y0 x1 y1
  lappend obstructions "RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Rewrite the abstract
#
# Well layers are left out of the obstructions, since no router uses them and
# pwell alone took 385,000 rectangles.
set file [open $lef_path]
set source_lines [split [read $file] "\n"]
close $file
set lines {}
set pin ""
set skip_pin 0
set in_obstruction 0
set skip_layer 0
foreach line $source_lines {
  if { [regexp {^  PIN (\S+)$} $line -> pin] } {
    set skip_pin [dict exists $supply_ports $pin]
    lappend lines $line
    continue
  }
  if { $pin != "" && $line == "  END $pin" } {
    if { $skip_pin } {
      lappend lines {*}[dict get $supply_ports $pin]
      set skip_pin 0
    }
    lappend lines $line
    set pin ""
    continue
  }
  if { $skip_pin } {
    if { [regexp {^    (DIRECTION|USE) } $line] } {
      lappend lines $line
    }
    continue
  }
  if { $pin != "" && [regexp {^    USE SIGNAL ;} $line] } {
    lappend lines $line {*}[dict get $pin_antenna $pin]
    continue
  }

  if { [regexp {^  OBS$} $line] } {
    set in_obstruction 1
    lappend lines $line
    continue
  }
  if { $in_obstruction } {
    if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
      set skip_layer [expr { $layer in {nwell pwell met5} }]
    }
    if { [regexp {^  END$} $line] } {
      lappend lines "    LAYER met5 ;"
      foreach rect $obstructions {
        lappend lines "     $rect"
      }
      set in_obstruction 0
      set skip_layer 0
    }
    if { $skip_layer } {
      continue
    }
  }
  lappend lines $line
}

set file [open $lef_path w]
puts -nonewline $file [join $lines "\n"]
close $file
