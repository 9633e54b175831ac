# ECO repair of one mode on the routed database: clock balance (in one mode),
# electrical limits, setup and hold at the sign-off corners, then legalization
# and global routes for the nets that changed

source $::env(PLATFORM_TCL)
read_db $::env(ECO_ODB)
source $::env(FLOW_DIR)/scripts/eco_scenes.tcl
source $::env(FLOW_DIR)/scripts/pre_grt.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock trunks' non-default rule off
#
# On pass 5 the ECO's incremental global and detailed route left 43 nets open,
# every one of them a net with the trunk rule of post_cts.tcl, without a router
# marker, and a second ECO round stopped on the same nets ("pin not visited").
# The flow's own antenna rounds, in the detailed-route session, routed them
# clean. Off the rule, such a net keeps its wide wires, which meet the default
# width and spacing, and the incremental routers treat it like any other net.
set ruled 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 1138 "Non-default rule taken off $ruled nets."
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

# Each signal net as its pins with the master and place of their cells
proc connections { block } {
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# A functional ECO on a signed-off block keeps the block's cells as they are:
# with ECO_KEEP_CELLS set, only cells whose names start with it, and cells
# that this repair adds, may change. A buffer in front of a held cell's pin is
# refused too, and both repair_design (RSZ-3006 on an SRAM input net) and
# repair_timing (RSZ-3009 on an input port) stopped on that in the grade ECO
# on pass 13's and pass 14's databases. A held block therefore gets no repair
# here, only the timing and electrical reports that follow, and sign-off
# judges the result.
set keep [expr { [info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS) ne "" }]
if { $keep } {
  set kept 0
  foreach inst [$block getInsts] {
    if { ![string match "$::env(ECO_KEEP_CELLS)*" [$inst getName]] && ![[$inst getMaster] isFiller] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 1154 "$kept cells held as they are."
}

foreach {scene setup hold} [join [eco_worst_slacks]] {
  utl::info FLW 1130 "Before the $mode repair at $scene: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns."
}

remove_fillers
set before [connections $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock balance on the routed extraction
#
# The balance after global routing (clock_balance.tcl) works on global-route
# parasitics, which read clk_fab's skew 0.08 to 0.2 ns below the routed SPEF
# (pass 20: 0.414 against 0.617 ns). In ECO_CLOCK_MODE's session each tree is
# timed again on the extraction, and every leaf unit that arrives more than
# ECO_CLOCK_SKEW before the tree's latest sink gets a series clock buffer,
# aimed at the window from ECO_CLOCK_TARGET before the latest sink to 0.05 ns
# before it. A tree within ECO_CLOCK_SKEW is left as it is.
set balanced 0
if { !$keep && $mode eq $::env(ECO_CLOCK_MODE) } {
  source $::env(FLOW_DIR)/scripts/clock_balance.tcl
  set survey [::cb_survey 0]
  ::cb_report "$mode, routed" $survey "routed extraction"
  dict for {tree data} $survey {
    lassign $data latest earliest units
    dict for {unit arrival} $units {
      if { $arrival >= $latest - $::env(ECO_CLOCK_SKEW) } {
        continue
      }
      lassign [::cb_pick $arrival [expr { $latest - $::env(ECO_CLOCK_TARGET) }] $latest] cell landing
      if { $cell == "" } {
        utl::warn FLW 1162 [format "Clock balance: no series cell fits %s at %.3f ns." [$unit getName] $arrival]
        continue
      }
      ::cb_insert $unit $cell "[$unit getName]_eco_balance"
      utl::info FLW 1163 [format "Clock balance, routed: %s before %s, unit at %.3f ns, aimed at %.3f ns." \
        $cell [$unit getName] $arrival $landing]
      incr balanced
    }
  }
}
utl::info FLW 1164 "Clock balance, routed: $balanced series clock buffers inserted."

# SRAM outputs over their load limit
#
# The read registers sit at the macro pins, yet a few dout nets carry more
# wire than the 27.6 fF that the macro model allows. A buffer just outside
# the macro edge, beside the pin, takes the wire off the macro.
set macro_pins {}
foreach scene [expr { $keep ? {} : [get_scenes] }] {
  foreach pin [eco_violators max_capacitance $scene] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if { [[$iterm getInst] isBlock] && $iterm ni $macro_pins } {
      lappend macro_pins $iterm
    }
  }
}
set count 0
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [expr { 2 * $dbu }]
  set distances [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
    [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr { [$box xMin] - $offset }] }
    1 { set x [expr { [$box xMax] + $offset }] }
    2 { set y [expr { [$box yMin] - $offset }] }
    3 { set y [expr { [$box yMax] + $offset }] }
  }
  insert_buffer -buffer_cell $::env(ECO_MACRO_BUFFER) -net [[$iterm getNet] getName] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_macro_$count -net_name eco_macro_net_$count
  incr count
}
utl::info FLW 1131 "$count SRAM outputs buffered at the pin."

# Buffers that repair_design adds get size 8 at least
#
# This session estimates the nets that a repair adds with wire load models
# (EST-0027), so a buffer that repair_design puts before a long wire looks
# fine until the net is routed. In pass 23 the func_a repair put a clkbuf_1
# (wire6163) before 1 mm of dump_data[21]'s wire, which read 5.7 ns of slew
# and 0.31 pF once routed. set_dont_use came too late to steer it, since the
# resizer lists its buffers once, at the first insert_buffer above.
if { !$keep } {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $existing [$inst getName]] && [regexp {^sky130_fd_sc_hd__(clk)?buf_[1246]$} $master] } {
      replace_cell [$inst getName] sky130_fd_sc_hd__buf_8
      utl::info FLW 1168 "[$inst getName], added by repair_design as $master, is now sky130_fd_sc_hd__buf_8."
    }
  }
}

# Drivers of pins still over the slew limit less the ECO margin, one buffer
# size up a round
#
# repair_design judges its moves on its own wire estimate, which in this
# session is a wire load model (EST-0027), so it counted such nets as repaired
# and changed nothing. On pass 8 that left u_grade.u_thresholds.u_macro/din0[24]
# at 1.514 ns at ss: 570 um of wire and 54 antenna diodes on a buf_4. The
# violators here are read on the extracted parasitics, against a limit that
# is lowered by ECO_SLEW_MARGIN for the check and restored after it.
set upsized {}
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  set_max_transition [expr { $::env(ECO_MAX_TRANSITION) * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0 }] [current_design]
  foreach scene [get_scenes] {
    foreach pin [eco_violators max_slew $scene] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set inst [$iterm getInst]
          if { $inst ni $drivers } { lappend drivers $inst }
        }
      }
    }
  }
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  set changed 0
  foreach inst $drivers {
    if { [$inst isDoNotTouch] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(sky130_fd_sc_hd__buf_)([0-9]+)$} $master -> family size] } {
      set next [dict get {1 2 2 4 4 8 6 8 8 12 12 16 16 16} $size]
      if { $next != $size } {
        replace_cell [$inst getName] $family$next
        lappend upsized "[$inst getName] $master -> $family$next"
        incr changed
      }
    }
  }
  if { $changed == 0 } { break }
}
utl::info FLW 1139 "Slew drivers upsized: [join $upsized {; }]."

if { !$keep } {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal -verbose
}

# Worst setup slack through a pin over all scenes
proc setup_slack_at { pin } {
  set worst 1e30
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay max -to $pin -scenes $scene] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

# Hold endpoints that repair_timing leaves (RSZ-0064)
#
# Each gets a delay cell in front of its pin, a round at a time, until every
# scene holds the margin or the rounds run out. A pin with less setup slack
# than ECO_HOLD_SETUP_GUARD is left alone, since a delay cell takes up to
# about 1 ns at the slow corner.
set count 0
set skipped {}
for { set round 0 } { !$keep && $round < $::env(ECO_HOLD_ROUNDS) } { incr round } {
  set pins {}
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr { $hold_margin - 1e-4 }] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [$pin is_top_level_port] || $pin in $pins || [get_full_name $pin] in $skipped } {
        continue
      }
      if { [setup_slack_at $pin] < $::env(ECO_HOLD_SETUP_GUARD) } {
        lappend skipped [get_full_name $pin]
        continue
      }
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [[$iterm getNet] getName] -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
}
utl::info FLW 1132 "$count delay cells inserted at hold endpoints in $round rounds."
foreach name $skipped {
  utl::warn FLW 1136 "Hold endpoint $name keeps its miss: too little setup slack for a delay cell."
}

# Legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The tie cells' padding (pre_grt.tcl) is checked on locked cells too, and on
# pass 4 a locked conb_1 that the router had left beside another cell failed it
# (DPL-0033). The new and resized cells carry the padding instead, so that none
# of them lands beside a tie cell.
set moved {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend moved [$inst getName]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if { [llength $moved] > 0 } {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
utl::info FLW 1137 "[llength $moved] new or resized cells to legalize."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  utl::error FLW 1133 "Placement after the $mode repair has $violations violations."
}

# Old wires off every net whose pins changed, then global routes for them
set after [connections $block]
set changed {}
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
set added [expr { [llength [$block getInsts]] - [dict size $masters] }]
utl::info FLW 1134 "$mode repair: $added cells added, [llength $changed] nets to route again."
# The count of nets to route again, read by flow/Makefile
set handle [open $::env(ECO_OUT).changed w]
puts $handle [llength $changed]
close $handle

foreach {scene setup hold} [join [eco_worst_slacks]] {
  utl::info FLW 1135 "After the $mode repair at $scene: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns\
 (unrouted nets without wire)."
}

write_db $::env(ECO_OUT)
