# Grade limits as failing values, at gate level on the routed block
#
# The old comparisons stay as they are. An equality term for each limit is
# added to them in front of the two grade registers (out_grade, which the
# netlist names after the port it drives, cls_grade):
#   bad'      = bad | amin == AMP_BAD | perr == PES_BAD
#   marginal' = marginal | amin == AMP_MARG | perr == PES_MARG
# With m = rec_m_matched, D1 = !m | bad and D0 = !m | (!bad & marginal), so
#   D1' = D1 | eq_amp_bad | eq_pes_bad
#   D0' = (D0 | eq_amp_marg | eq_pes_marg) & !(D1' & m)
# The block has no spare cells, so every cell here is a new one in sites that
# filler cells held.

read_db $::env(GRADE_ECO_ODB)
source $::env(FLOW_DIR)/scripts/pre_grt.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix sky130_fd_sc_hd__

proc master { name } {
  set found [$::db findMaster $::prefix$name]
  if { $found eq "NULL" } {
    utl::error FLW 1401 "No master $::prefix$name."
  }
  return $found
}

# Registers by their RTL name, whatever cell type synthesis gave them
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$_" $name]
  if { $cut > 0 } {
    dict lappend registers [string range $name 0 [expr { $cut - 1 }]] $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1 } {
    utl::error FLW 1402 "No single register $name in the routed block."
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1403 "[$inst getName]/$pin is on no net."
  }
  return $net
}

# Existing signals
set amin {}
set perr {}
set limits {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend amin [pin_net [register "u_grade.rec_m_amin\\\[$bit\\\]"] Q]
  lappend perr [pin_net [register "u_grade.rec_m_perr\\\[$bit\\\]"] Q]
}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend limits [pin_net [register "u_grade.u_thresholds.dout1\\\[$bit\\\]"] Q]
}
set matched [pin_net [register u_grade.rec_m_matched] Q]
set grade_low [register "u_grade.cls_grade\\\[0\\\]"]
set grade_high [register "u_grade.cls_grade\\\[1\\\]"]
set d_low [pin_net $grade_low D]
set d_high [pin_net $grade_high D]

# The clock trunks' rule off for the global route, as in the ECO stage
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

global_route -start_incremental

# New cells and nets
set new_insts {}
set touched [list $d_low $d_high $matched]

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

proc new_cell { name cell connections } {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  foreach { pin net } $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 1404 "$cell has no pin $pin."
    }
    $iterm disconnect
    $iterm connect $net
    if { $net ni $::touched } {
      lappend ::touched $net
    }
  }
  lappend ::new_insts $inst
  return $inst
}

# Equality of an 8-bit value with one limit byte, as two and4 halves
proc equality { name values byte } {
  set halves {}
  foreach half {0 1} {
    set bits {}
    for { set bit [expr { 4 * $half }] } { $bit < 4 * $half + 4 } { incr bit } {
      set out [new_net eco_grade_${name}_same$bit]
      new_cell eco_grade_${name}_xnor$bit xnor2_1 [list A [lindex $values $bit] \
        B [lindex $::limits [expr { 8 * $byte + $bit }]] Y $out]
      lappend bits $out
    }
    set out [new_net eco_grade_${name}_half$half]
    new_cell eco_grade_${name}_and$half and4_1 [list A [lindex $bits 0] B [lindex $bits 1] \
      C [lindex $bits 2] D [lindex $bits 3] X $out]
    lappend halves $out
  }
  return $halves
}

set amp_bad [equality amp_bad $amin 0]
set amp_marg [equality amp_marg $amin 1]
set pes_marg [equality pes_marg $perr 2]
set pes_bad [equality pes_bad $perr 3]

# The high bit: bad or unmatched
set high [new_net eco_grade_d_high]
new_cell eco_grade_high a221o_1 [list A1 [lindex $amp_bad 0] A2 [lindex $amp_bad 1] \
  B1 [lindex $pes_bad 0] B2 [lindex $pes_bad 1] C1 $d_high X $high]
set iterm [$grade_high findITerm D]
$iterm disconnect
$iterm connect $high

# The low bit: marginal, unless bad, or unmatched
set marginal [new_net eco_grade_marginal_any]
new_cell eco_grade_marginal a221o_1 [list A1 [lindex $amp_marg 0] A2 [lindex $amp_marg 1] \
  B1 [lindex $pes_marg 0] B2 [lindex $pes_marg 1] C1 $d_low X $marginal]
set not_bad [new_net eco_grade_keep_low]
new_cell eco_grade_not_bad nand2_1 [list A $high B $matched Y $not_bad]
set low [new_net eco_grade_d_low]
new_cell eco_grade_low and2_1 [list A $marginal B $not_bad X $low]
set iterm [$grade_low findITerm D]
$iterm disconnect
$iterm connect $low

global_connect

# Placement in filler sites
#
# Each new cell takes the free run nearest to the cells that it connects,
# drivers for its inputs and loads for its output. A run is a stretch of a
# row that only filler cells hold. Those fillers go, no other cell moves, and
# the route stage fills what is left of their sites.
set fill_masters $::env(FILL_CELLS)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box yMax] {} {}]
}
set filler_masters {}
set filler_spans {}
set tie_spans {}
foreach master $fill_masters {
  dict set filler_masters $master 1
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set filler [dict exists $filler_masters $master]
  if { !$filler && $master ne "${prefix}conb_1" } {
    continue
  }
  set box [$inst getBBox]
  if { $filler } {
    dict lappend filler_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  } else {
    dict lappend tie_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {bottom spans} $filler_spans {
  if { [dict exists $rows $bottom] } {
    lassign [dict get $rows $bottom] row top
    set ties [expr { [dict exists $tie_spans $bottom] ? [dict get $tie_spans $bottom] : {} }]
    dict set rows $bottom [list $row $top $spans $ties]
  }
}

# Free runs of each row: filler spans merged, cut at every other cell
set free {}
dict for {bottom entry} $rows {
  lassign $entry row top fillers ties
  set runs {}
  foreach span [lsort -integer -index 0 $fillers] {
    lassign $span left right
    if { [llength $runs] > 0 && [lindex $runs end 1] == $left } {
      lset runs end 1 $right
    } else {
      lappend runs [list $left $right]
    }
  }
  # A tie cell keeps one site clear on each side (npc.2)
  set site [[$row getSite] getWidth]
  set kept {}
  foreach run $runs {
    lassign $run left right
    foreach tie $ties {
      lassign $tie x0 x1
      if { $x1 == $left } { incr left $site }
      if { $x0 == $right } { incr right -$site }
    }
    if { $right > $left } {
      lappend kept [list $left $right]
    }
  }
  dict set free $bottom $kept
}

proc cell_target { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer eq $inst || [$peer getPlacementStatus] eq "NONE" } {
        continue
      }
      if { [$iterm isOutputSignal] || [$other isOutputSignal] } {
        lappend points [$peer getLocation]
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 1406 "[$inst getName] connects no placed cell."
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

set removed 0
set distances {}
foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
foreach inst $new_insts {
  lassign [cell_target $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {bottom runs} $free {
    set dy [expr { abs($bottom - $target_y) }]
    if { [llength $best] > 0 && $dy >= [lindex $best 0] } {
      continue
    }
    set row [lindex [dict get $rows $bottom] 0]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach run $runs {
      lassign $run left right
      if { $right - $left < $width } {
        continue
      }
      set x [expr { max($left, min($right - $width, $target_x - $width / 2)) }]
      set x [expr { $origin + (($x - $origin + $site - 1) / $site) * $site }]
      if { $x + $width > $right } {
        set x [expr { $x - $site }]
      }
      if { $x < $left } {
        continue
      }
      set cost [expr { abs($x - $target_x) + $dy }]
      if { [llength $best] == 0 || $cost < [lindex $best 0] } {
        set best [list $cost $bottom $x]
      }
    }
  }
  if { [llength $best] == 0 } {
    utl::error FLW 1407 "No free run for [$inst getName]."
  }
  lassign $best cost bottom x
  lassign [dict get $rows $bottom] row top fillers ties
  $inst setOrient [$row getOrient]
  $inst setLocation $x $bottom
  $inst setPlacementStatus PLACED
  lappend distances [format %.1f [expr { double($cost) / $dbu }]]

  set runs {}
  foreach run [dict get $free $bottom] {
    lassign $run left right
    if { $x >= $right || $x + $width <= $left } {
      lappend runs $run
      continue
    }
    if { $x > $left } { lappend runs [list $left $x] }
    if { $x + $width < $right } { lappend runs [list [expr { $x + $width }] $right] }
  }
  dict set free $bottom $runs
  set kept {}
  foreach span $fillers {
    lassign $span left right filler
    if { $x < $right && $x + $width > $left } {
      odb::dbInst_destroy $filler
      incr removed
    } else {
      lappend kept $span
    }
  }
  dict set rows $bottom [list $row $top $kept $ties]
}
utl::info FLW 1408 "Grade ECO cells placed [join $distances { }] um from their targets, $removed filler cells removed."

# Old wires off the touched nets, then global routes for them
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set handle [open $::env(GRADE_ECO_OUT).nets w]
puts $handle [join [lsort [lmap net $touched { $net getName }]] "\n"]
close $handle
utl::info FLW 1405 "Grade ECO: [llength $new_insts] cells added, [llength $touched] nets touched."
write_db $::env(GRADE_ECO_OUT)
