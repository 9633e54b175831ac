# Placed design against the floorplan and scan targets

foreach name {ODB SYNTH_ODB FLOW_VARS} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    utl::error FLW 970 "check_floorplan cannot read $name."
  }
}
source $::env(FLOW_VARS)

set failures 0
proc verdict { check ok message } {
  global failures
  if { $ok } {
    puts "pass $check: $message"
  } else {
    puts "FAIL $check: $message"
    incr failures
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc area_of { insts } {
  set cells 0.0
  set macros 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![string match "*tapvpwrvgnd*" [$master getName]] } {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}

# Starting utilization, from the synthesized netlist, read by a second session
# of this script since one session holds one database
if { [info exists ::env(SYNTH_AREA_ONLY)] } {
  read_db $::env(SYNTH_ODB)
  puts "synth_area [area_of [[ord::get_db_block] getInsts]]"
  exit 0
}
set output [exec env SYNTH_AREA_ONLY=1 [info nameofexecutable] -no_init -exit [file normalize [info script]]]
if { ![regexp {synth_area ([0-9.e+-]+) ([0-9.e+-]+)} $output -> synth_cells synth_macros] } {
  utl::error FLW 972 "No area from $::env(SYNTH_ODB)."
}

# EDIT spoils the database on purpose, for the bad cases under tests/floorplan
read_db $::env(ODB)
if { [info exists ::env(EDIT)] && $::env(EDIT) != "" } {
  puts "Spoiling the database with $::env(EDIT)"
  source $::env(EDIT)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set target $::env(TARGET_UTILIZATION)
set start [expr { 100.0 * ($synth_cells + $synth_macros) / ($core_width * $core_height) }]
verdict utilization [expr { abs($start - $target) <= 0.5 }] \
  [format "%.2f%% at the floorplan (target %s%%), core %.1f x %.1f um" $start $target $core_width $core_height]
set aspect [expr { $core_width / $core_height }]
verdict aspect [expr { abs($aspect - $::env(TARGET_ASPECT)) <= 0.01 }] [format "width over height %.3f" $aspect]
lassign [area_of [$block getInsts]] placed_cells placed_macros
puts [format "info: placed cells %.0f um2, %.1f%% of the core with the macros" $placed_cells \
  [expr { 100.0 * ($placed_cells + $placed_macros) / ($core_width * $core_height) }]]

# Macros by query
proc macro_named { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

# Sides of a placed macro that carry a data bus (din0, dout0, dout1)
proc bus_sides { inst } {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(din0|dout0|dout1)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr { [$pin xMin] - [$box xMin] }] east [expr { [$box xMax] - [$pin xMax] }] \
      south [expr { [$pin yMin] - [$box yMin] }] north [expr { [$box yMax] - [$pin yMax] }]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if { [lsearch $sides $nearest] < 0 } {
      lappend sides $nearest
    }
  }
  return $sides
}

proc dout1_side { inst } {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [string match "dout1*" [[$iterm getMTerm] getName]] } {
      set pin [$iterm getBBox]
      set sum [expr { $sum + ([$pin yMin] + [$pin yMax]) / 2.0 }]
      incr count
    }
  }
  return [expr { $sum / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south" }]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict macro_count [expr { [llength $macros] == 8 }] "[llength $macros] SRAM macros"

# Keep-outs: 40 um to any edge or macro, 60 um where a bus side faces
set channel [expr { round($::env(MACRO_CHANNEL_MIN) * [$block getDbUnitsPerMicron]) }]
set bus_channel [expr { round($::env(MACRO_BUS_CHANNEL_MIN) * [$block getDbUnitsPerMicron]) }]
set tight {}
foreach macro $macros {
  set box [$macro getBBox]
  set sides [bus_sides $macro]
  foreach {side gap} [list west [expr { [$box xMin] - [$core xMin] }] east [expr { [$core xMax] - [$box xMax] }] \
                        south [expr { [$box yMin] - [$core yMin] }] north [expr { [$core yMax] - [$box yMax] }]] {
    set need [expr { [lsearch $sides $side] >= 0 ? $bus_channel : $channel }]
    if { $gap < $need } {
      lappend tight [format "%s %s edge %.1f um from the core edge" [$macro getName] $side [um $gap]]
    }
  }
  foreach other $macros {
    if { [string compare [$other getName] [$macro getName]] <= 0 } {
      continue
    }
    set other_box [$other getBBox]
    set overlap_x [expr { min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin]) }]
    set overlap_y [expr { min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) }]
    if { $overlap_x > 0 && $overlap_y > 0 } {
      lappend tight "[$macro getName] overlaps [$other getName]"
      continue
    }
    if { $overlap_y > 0 } {
      set gap [expr { -$overlap_x }]
      set facing [expr { [$box xMin] < [$other_box xMin] ? {east west} : {west east} }]
    } elseif { $overlap_x > 0 } {
      set gap [expr { -$overlap_y }]
      set facing [expr { [$box yMin] < [$other_box yMin] ? {north south} : {south north} }]
    } else {
      set gap [expr { max(-$overlap_x, -$overlap_y) }]
      set facing {}
    }
    set need $channel
    if { [llength $facing] == 2 && ([lsearch $sides [lindex $facing 0]] >= 0
         || [lsearch [bus_sides $other] [lindex $facing 1]] >= 0) } {
      set need $bus_channel
    }
    if { $gap < $need } {
      lappend tight [format "%s and %s %.1f um apart, %.0f needed" [$macro getName] [$other getName] \
        [um $gap] [um $need]]
    }
  }
}
verdict keepouts [expr { [llength $tight] == 0 }] \
  [expr { [llength $tight] ? [join $tight "; "] : "every macro channel at least its minimum" }]

# Orientation: map dout1 edges face the central channel, list dout1 faces north
set wrong {}
foreach {pattern side orient} {
  {u_map[./]u_bank0[./]u_macro} north R0 {u_map[./]u_bank1[./]u_macro} north R0
  {u_map[./]u_bank2[./]u_macro} south MX {u_map[./]u_bank3[./]u_macro} south MX
  {u_rewrite[./]u_list0[./]u_macro} north R0 {u_rewrite[./]u_list1[./]u_macro} north R0
} {
  set macro [macro_named $pattern]
  if { $macro == "" } {
    lappend wrong "no macro $pattern"
    continue
  }
  if { [dout1_side $macro] != $side || [$macro getOrient] != $orient } {
    lappend wrong "[$macro getName] is [$macro getOrient] with dout1 [dout1_side $macro]"
  }
}
set lower [macro_named {u_map[./]u_bank0[./]u_macro}]
set upper [macro_named {u_map[./]u_bank2[./]u_macro}]
if { $lower != "" && $upper != "" && [[$upper getBBox] yMin] < [[$lower getBBox] yMax] } {
  lappend wrong "bank 2 is not above bank 0"
}
verdict orientation [expr { [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? [join $wrong "; "] : "upper map row MX, every dout1 edge on its channel" }]

# West region: front, correlator and burst cells west of the centre column's
# macros and below WEST_REGION_TOP. Legalization may move a cell a few microns
# past the fence used in global placement, which the channel absorbs.
set column [macro_named {u_grade[./]u_thresholds[./]u_macro}]
set west_x [expr { $column == "" ? [$core xMin] : [[$column getBBox] xMin] }]
set west_y [expr { [$core yMin] + round($::env(WEST_REGION_TOP) * [$block getDbUnitsPerMicron]) }]
set width [um [expr { $west_x - $channel - [$core xMin] }]]
verdict west_size [expr { abs($width - $::env(WEST_REGION_WIDTH)) <= 0.1 * $::env(WEST_REGION_WIDTH) }] \
  [format "west region %.1f um wide (about %s um asked)" $width $::env(WEST_REGION_WIDTH)]
set inside 0
set outside {}
foreach inst [$block getInsts] {
  if { [regexp {^u_(front|sync|burst)[./]} [$inst getName]] } {
    lassign [$inst getLocation] x y
    if { $x <= $west_x && $y <= $west_y + $channel } {
      incr inside
    } else {
      lappend outside [$inst getName]
    }
  }
}
verdict west_region [expr { [llength $outside] == 0 && $inside > 0 }] \
  "$inside front, correlator and burst cells inside, [llength $outside] outside [lrange $outside 0 2]"

# Pin sides
set misplaced {}
set counts {west 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  switch -regexp -- $name {
    {^(smp_|wr_inhibit)} { set want west }
    {^(s_axis_|m_axis_)} { set want north }
    default { set want south }
  }
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  } else {
    set side inside
  }
  if { $side != $want } {
    lappend misplaced "$name on $side"
  } else {
    dict incr counts $side
  }
  if { [string match clk_* $name] && abs([um [$box xMin]] - $::env(CLOCK_PIN_X)) > 50 } {
    lappend misplaced [format "%s at x = %.0f um" $name [um [$box xMin]]]
  }
  if { $want == "west" && [$box yMax] > $west_y } {
    lappend misplaced [format "%s above the west region at y = %.0f um" $name [um [$box yMax]]]
  }
}
verdict pin_sides [expr { [llength $misplaced] == 0 }] \
  "west [dict get $counts west], north [dict get $counts north], south [dict get $counts south][expr { [llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 5] {, }]" : {} }]"

# Pins where the SoC floorplan holds them
set frozen {}
set handle [open $::env(PINS_TCL)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y] } {
    dict set frozen $name [list $layer $x $y]
  }
}
close $handle
set moved {}
set signal_pins 0
set matched 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if { ![dict exists $frozen $name] } {
    # macro_place.tcl places the clock pins, held by pin_sides above
    if { ![string match clk_* $name] } {
      lappend moved "$name not in the frozen placement"
    }
    continue
  }
  incr matched
  lassign [dict get $frozen $name] layer x y
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set center_x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
  set center_y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
  if { [[$box getTechLayer] getName] ne $layer || abs($center_x - $x) > 0.01 || abs($center_y - $y) > 0.01 } {
    lappend moved [format "%s at %.3f %.3f on %s, frozen at %s %s on %s" $name $center_x $center_y \
      [[$box getTechLayer] getName] $x $y $layer]
  }
}
verdict pins_frozen [expr { [llength $moved] == 0 && $matched > 0 && $matched == [dict size $frozen] }] \
  "$matched of $signal_pins pins at their [dict size $frozen] frozen places[expr { [llength $moved] ? ", moved: [join [lrange $moved 0 3] {; }]" : {} }]"

# Scan flops, their enable, and the chains once stitched
proc driver_through_buffers { net } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "nothing"
    }
    set inst [$driver getInst]
    if { ![regexp {__(clk)?(buf|dlybuf[0-9a-z]*|dlygate[0-9a-z]*)_} [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a buffer chain"
}

set plain {}
set scan 0
set loose_enable {}
set chain_heads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {__s?e?df[a-z]*_[0-9]$} $master] } {
    continue
  }
  if { [string match "u_clock_mux.*" [$inst getName]] } {
    continue
  }
  if { ![regexp {__se?df} $master] } {
    lappend plain [$inst getName]
    continue
  }
  incr scan
  set enable [[$inst findITerm SCE] getNet]
  if { $enable == "NULL" || [driver_through_buffers $enable] != "port scan_en" } {
    lappend loose_enable [$inst getName]
  }
  set data [[$inst findITerm SCD] getNet]
  if { $data != "NULL" && [string match "port scan_in*" [driver_through_buffers $data]] } {
    incr chain_heads
  }
}
verdict scan_flops [expr { [llength $plain] == 0 && [llength $loose_enable] == 0 && $scan > 0 }] \
  "$scan scan flops, [llength $plain] plain [lrange $plain 0 2], [llength $loose_enable] without scan_en [lrange $loose_enable 0 2]"
if { $chain_heads == 0 } {
  puts "info: scan chains not stitched yet"
} else {
  verdict scan_chains [expr { $chain_heads == 8 }] "$chain_heads chains start at scan_in"
}

# Layers: signals up to MAX_ROUTING_LAYER, the grid on its strap layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layer_faults {}
if { $::env(MAX_ROUTING_LAYER) != "met4" } {
  lappend layer_faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_signal } {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# The layers of routed wires are the sign-off command's (routing, top_layer)
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        set name [[$wire getTechLayer] getName]
        if { [lsearch $layers $name] < 0 } {
          lappend layers $name
        }
      }
    }
  }
  foreach layer $::env(GRID_STRAP_LAYERS) {
    if { [lsearch $layers $layer] < 0 } {
      lappend layer_faults "$net_name has no straps on $layer"
    }
  }
}
verdict layers [expr { [llength $layer_faults] == 0 }] \
  [expr { [llength $layer_faults] ? [join [lrange $layer_faults 0 5] "; "] : "signals up to $::env(MAX_ROUTING_LAYER), grid on $::env(GRID_STRAP_LAYERS)" }]

if { $failures > 0 } {
  utl::error FLW 971 "Floorplan check: $failures failures."
}
puts "Floorplan check passed."
