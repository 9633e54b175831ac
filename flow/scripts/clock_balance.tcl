# Clock balance on global-route parasitics, sourced by post_grt.tcl
#
# The tree stage balances each tree on placement parasitics, which read
# clk_fab's spread 0.3 ns too small: pass 8 read 0.678 ns of skew on clk_fab
# on the slow corner's SPEF, against the 0.6 ns target, with the latest sinks
# behind the rewrite list macros (3.19 ns) and the earliest at the response
# and command FIFOs (2.52 to 2.60 ns). Global-route parasitics follow each
# net's route round the macros and read that spread within 0.08 ns
# (runs/clock_tree.rst, round 6).
#
# So once the design is routed globally, each tree is timed at the slow
# corner, and every leaf unit whose sinks all arrive more than the tree's
# CLOCK_BALANCE_TARGET before the tree's latest sink gets a clock buffer in
# series at its input, beside it. A leaf unit is a clock gate whose sinks are
# registers, or a leaf buffer: a clock buffer whose net feeds only register or
# SRAM clock pins, clock gates, the tree builder's dummy loads and antenna
# diodes, of which only its own register and SRAM sinks count for it. A gate
# is a unit of its own because one leaf buffer can feed gates whose registers
# lie 0.1 ns apart (pass 8's command FIFO). The unit keeps its sinks, so their
# clock-pin slew does not change. Registers hung straight on a branch buffer are left as they are,
# with a warning. The series cell is the one whose delay lands the unit
# nearest the middle of the window from latest - CLOCK_BALANCE_TARGET to
# latest, never below its lower end and at least 0.05 ns below the latest.
# The cells' delays below are the slow Liberty's cell_rise at 0.3 ns of input
# slew into one clkbuf_16 input (6 fF): the smallest series delay is 0.28 ns,
# so no unit can be moved by less. A second round treats units that the first
# left short, and each round is routed incrementally. Setup and hold are then
# repaired again, with the flow's margins, since capture clocks moved. The ECO
# stage (eco.tcl) uses the same units and cells on the routed extraction.

set ::clock_balance_cells {
  sky130_fd_sc_hd__clkbuf_1        0.28
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.59
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.93
}

proc ::cb_arrival { pin } {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      return [expr { [$path arrival] * 1e9 }]
    }
  }
  return ""
}

# Register and SRAM clock pins, as post_cts.tcl and the clock report count them
proc ::cb_sink_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {__(s?e?df|dl)} $ref] && ![regexp {clkp} $ref] } {
      lappend pins $pin
    }
  }
  return [concat $pins [get_pins -hierarchical {*/clk0 */clk1}]]
}

proc ::cb_net_driver { iterm } {
  if { $iterm == "" || $iterm == "NULL" } {
    return ""
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

proc ::cb_input { inst } {
  set iterm [$inst findITerm [expr { [string match "*sdlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A" }]]
  return [expr { $iterm == "NULL" ? "" : $iterm }]
}

proc ::cb_root { inst } {
  while { $inst != "" && ![string match "u_clock_mux.*" [$inst getName]] } {
    set inst [::cb_net_driver [::cb_input $inst]]
  }
  return [expr { $inst == "" ? "" : [$inst getName] }]
}

# True when the buffer's net feeds only sinks, clock gates, dummy loads and
# diodes
proc ::cb_is_leaf { inst } {
  if { ![regexp {__clk(buf|dlybuf)} [[$inst getMaster] getName]] } {
    return 0
  }
  set output [$inst findITerm X]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] || [regexp {__diode_} $name] || [regexp {__sdlclkp} $name]
         || [string match "clkload*" [$load getName]]
         || ([regexp {__(s?e?df|dl)} $name] && [string match CLK* $pin]) } {
      continue
    }
    return 0
  }
  return 1
}

# Leaf units of each tree with their sinks' latest arrival, the tree's latest
# and earliest sink, and the sinks that belong to no unit:
# {tree {latest earliest {unit arrival ...} {pin ...}}}
proc ::cb_survey { { hold_test_mode 1 } } {
  # The flow's SDC leaves test_mode free with an input delay, so the latest
  # arrival at a clock pin would be test_mode's, through the scan muxes. The
  # survey holds it at 0, as the function modes do, and frees it after. A
  # function mode's own SDC already holds it.
  if { $hold_test_mode } {
    set_case_analysis 0 [get_ports test_mode]
  }
  report_checks -path_delay max > /dev/null
  set result {}
  foreach {tree root} {core u_clock_mux.u_scan_mux fab u_clock_mux.u_fab_mux} {
    dict set result $tree [list -1e9 1e9 {} {}]
  }
  # Sinks on the port buffers (the clock mux's own synchronisers) are on
  # neither tree
  set trees {u_clock_mux.u_scan_mux core u_clock_mux.u_fab_mux fab}
  foreach pin [::cb_sink_pins] {
    set arrival [::cb_arrival $pin]
    if { $arrival == "" } {
      continue
    }
    set driver [::cb_net_driver [sta::sta_to_db_pin $pin]]
    if { $driver == "" } {
      continue
    }
    set root [::cb_root $driver]
    if { ![dict exists $trees $root] } {
      continue
    }
    set tree [dict get $trees $root]
    set unit ""
    if { [string match "*sdlclkp*" [[$driver getMaster] getName]] } {
      set unit $driver
    } elseif { [::cb_is_leaf $driver] } {
      set unit $driver
    }
    lassign [dict get $result $tree] latest earliest units loose
    set latest [expr { max($latest, $arrival) }]
    set earliest [expr { min($earliest, $arrival) }]
    if { $unit == "" } {
      lappend loose [list $pin $arrival]
    } elseif { [dict exists $units $unit] } {
      dict set units $unit [expr { max([dict get $units $unit], $arrival) }]
    } else {
      dict set units $unit $arrival
    }
    dict set result $tree [list $latest $earliest $units $loose]
  }
  if { $hold_test_mode } {
    unset_case_analysis [get_ports test_mode]
  }
  return $result
}

# The series cell that lands a unit at ARRIVAL nearest the middle of the
# window from LOW to 0.05 ns below LATEST, with its landing, or {} if even the
# smallest overshoots
proc ::cb_pick { arrival low latest } {
  set middle [expr { ($low + $latest) / 2.0 }]
  set best {}
  foreach {cell delay} $::clock_balance_cells {
    set landing [expr { $arrival + $delay }]
    if { $landing < $low || $landing > $latest - 0.05 } {
      continue
    }
    if { $best == {} || abs($landing - $middle) < abs([lindex $best 1] - $middle) } {
      set best [list $cell $landing]
    }
  }
  return $best
}

proc ::cb_insert { unit cell name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [::cb_input $unit]
  lassign [$unit getLocation] x y
  # The database's instance name, brackets escaped, is a pattern that finds
  # the same instance in the timer
  set pin [get_pins -of_objects [get_cells [$unit getName]] -filter "name == [[$input getMTerm] getName]"]
  if { [llength $pin] != 1 || [sta::sta_to_db_pin $pin] != $input } {
    utl::error FLW 1165 "Clock balance: the timer does not find the input of [$unit getName]."
  }
  insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins $pin \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name $name -net_name ${name}_net
}

proc ::cb_report { label survey { parasitics "global-route parasitics" } } {
  dict for {tree data} $survey {
    lassign $data latest earliest
    utl::info FLW 1160 [format "Clock balance, %s, clk_%s: latest %.3f, earliest %.3f, skew %.3f ns (slow corner, %s)" \
      $label $tree $latest $earliest [expr { $latest - $earliest }] $parasitics]
  }
}

proc ::clock_balance {} {
  estimate_parasitics -global_routing
  set survey [::cb_survey]
  ::cb_report before $survey
  set inserted 0
  for { set round 1 } { $round <= 2 } { incr round } {
    set edits {}
    dict for {tree data} $survey {
      lassign $data latest earliest units loose
      set target [dict get $::env(CLOCK_BALANCE_TARGET) $tree]
      set low [expr { $latest - $target }]
      foreach item $loose {
        lassign $item pin arrival
        if { $arrival < $low - 0.02 } {
          utl::warn FLW 1161 [format "Clock balance: %s is early (%.3f ns) but hangs on a branch buffer, left as it is." \
            [get_full_name $pin] $arrival]
        }
      }
      dict for {unit arrival} $units {
        if { $arrival >= $low - 0.02 } {
          continue
        }
        lassign [::cb_pick $arrival $low $latest] best landing
        if { $best == "" } {
          utl::warn FLW 1162 [format "Clock balance: no series cell fits %s at %.3f ns." [$unit getName] $arrival]
          continue
        }
        lappend edits [list $unit $best $arrival $landing]
      }
    }
    if { [llength $edits] == 0 } {
      break
    }
    global_route -start_incremental
    foreach edit $edits {
      lassign $edit unit cell arrival landing
      ::cb_insert $unit $cell "[$unit getName]_balance$round"
      utl::info FLW 1163 [format "Clock balance round %d: %s before %s, unit at %.3f ns, aimed at %.3f ns." \
        $round $cell [$unit getName] $arrival $landing]
      incr inserted
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_$round.rpt
    estimate_parasitics -global_routing
    set survey [::cb_survey]
    ::cb_report "after round $round" $survey
  }
  utl::info FLW 1164 "Clock balance: $inserted series clock buffers inserted."

  if { $inserted > 0 } {
    # Capture clocks moved, so setup and hold are repaired again with the
    # flow's margins, and the cells it adds are routed incrementally
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_repair.rpt
    estimate_parasitics -global_routing
    ::cb_report "after repair" [::cb_survey]
  }
}
