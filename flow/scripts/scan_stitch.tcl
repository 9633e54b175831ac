# Scan chains on scan_in[7:0] and scan_out[7:0], stitched by placement

set block [ord::get_db_block]
set chain_count 8
set scan_muxes {u_clock_mux.u_scan_mux core u_clock_mux.u_fab_mux fab}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Walks a net back through buffers, inverters and clock gates. Returns the
# instance or port where the walk stops and the number of inversions on the way.
proc scan_trace_back { net stops } {
  set inversions 0
  for { set step 0 } { $step < 64 } { incr step } {
    set driver [scan_driver $net]
    if { $driver == "" } {
      set ports [$net getBTerms]
      if { [llength $ports] == 1 } {
        return [list [[lindex $ports 0] getName] $inversions]
      }
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] in $stops } {
      return [list [$inst getName] $inversions]
    }
    if { [regexp {__s?dlclkp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {__(clk)?inv} $master] } {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list [$inst getName] $inversions]
    }
    if { $net == "NULL" } {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

# Flops by clock domain
set domain_of [dict create]
set location [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm Q] == "NULL" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
  }
  if { $clock_pin == "NULL" } {
    continue
  }
  set name [$inst getName]
  set is_scan [expr { [$master findMTerm SCD] != "NULL" }]
  lassign [scan_trace_back [$clock_pin getNet] [dict keys $scan_muxes]] source inversions
  if { ![dict exists $scan_muxes $source] } {
    if { $is_scan } {
      utl::error FLW 1001 "Scan flop $name is clocked from $source, not from a scan mux."
    }
    continue
  }
  if { !$is_scan } {
    utl::error FLW 1002 "$name ([$master getName]) is behind $source but has no scan input."
  }
  if { [$clock_pin getMTerm] != [$master findMTerm CLK] || $inversions % 2 } {
    utl::error FLW 1003 "$name captures on the falling edge, which these chains do not handle."
  }
  lassign [scan_trace_back [[$inst findITerm SCE] getNet] {}] enable
  if { $enable != "scan_en" } {
    utl::error FLW 1004 "SCE of $name comes from '$enable', not from scan_en."
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 1005 "$name is not placed. Stitch after global placement."
  }
  set box [$inst getBBox]
  dict set domain_of $inst [dict get $scan_muxes $source]
  dict set location $inst [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Synchronizer pairs
#
# Each first stage is stitched right ahead of its own second stage, so its Q
# feeds nothing but that flop and no chain can end on it.
set follower [dict create]
set first_stages {}
dict for { inst domain } $domain_of {
  if { ![regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]] } {
    continue
  }
  set seconds {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$load getMTerm] getName] == "D" && [dict exists $domain_of [$load getInst]] } {
      lappend seconds [$load getInst]
    }
  }
  if { [llength $seconds] != 1 } {
    utl::error FLW 1006 "Synchronizer first stage [$inst getName] feeds [llength $seconds] flops, expected one."
  }
  dict set follower $inst [lindex $seconds 0]
  lappend first_stages $inst
}

# Units to order: a synchronizer pair, or one flop
set units [dict create core {} fab {}]
set size [dict create]
set seconds [dict values $follower]
dict for { inst domain } $domain_of {
  if { $inst in $seconds } {
    continue
  }
  set members [list $inst]
  if { [dict exists $follower $inst] } {
    lappend members [dict get $follower $inst]
  }
  dict lappend units $domain $members
}

# Chains per domain
#
# The split that gives the shortest longest chain wins, so the two domains
# need not get chains in proportion (6 core and 2 fab at 3,609 and 867 flops).
set core_flops [llength [concat {*}[dict get $units core]]]
set fab_flops [llength [concat {*}[dict get $units fab]]]
if { $core_flops == 0 || $fab_flops == 0 } {
  utl::error FLW 1007 "Found $core_flops core and $fab_flops fab scan flops."
}
set best_length [expr { $core_flops + $fab_flops }]
for { set fab_chains 1 } { $fab_chains < $chain_count } { incr fab_chains } {
  set core_chains [expr { $chain_count - $fab_chains }]
  set longest [expr { max(($core_flops + $core_chains - 1) / $core_chains,
                          ($fab_flops + $fab_chains - 1) / $fab_chains) }]
  if { $longest < $best_length } {
    set best_length $longest
    set chain_split [list core $core_chains fab $fab_chains]
  }
}

# Splits units into parts of nearly equal flop count by recursive bisection
# across the longer side of their bounding box.
proc scan_bisect { units parts location } {
  if { $parts == 1 } {
    return [list $units]
  }
  set xs {}
  set ys {}
  set keyed {}
  set total 0
  foreach unit $units {
    lassign [dict get $location [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $unit]
    incr total [llength $unit]
  }
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set keyed [lsort -integer -index [expr { $wide ? 0 : 1 }] $keyed]

  set low_parts [expr { $parts / 2 }]
  set target [expr { round(double($total) * $low_parts / $parts) }]
  set low {}
  set high {}
  set taken 0
  foreach entry $keyed {
    set unit [lindex $entry 2]
    if { $taken < $target } {
      lappend low $unit
      incr taken [llength $unit]
    } else {
      lappend high $unit
    }
  }
  return [concat [scan_bisect $low $low_parts $location] \
    [scan_bisect $high [expr { $parts - $low_parts }] $location]]
}

# Orders units by nearest neighbour, from the one closest to the south edge
proc scan_order { units location } {
  set left {}
  foreach unit $units {
    lassign [dict get $location [lindex $unit 0]] x y
    lappend left [list $x $y $unit]
  }
  set left [lsort -integer -index 1 $left]
  set order {}
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  while 1 {
    lassign $current x y unit
    lappend order {*}$unit
    if { [llength $left] == 0 } {
      break
    }
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach entry $left {
      set distance [expr { abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y) }]
      if { $nearest_distance < 0 || $distance < $nearest_distance } {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set current [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
  }
  return $order
}

# Chain order, core chains first
set chains {}
set chain_domain {}
foreach domain {core fab} {
  foreach part [scan_bisect [dict get $units $domain] [dict get $chain_split $domain] $location] {
    lappend chains [scan_order $part $location]
    lappend chain_domain $domain
  }
}

# Stitching
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 1008 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # scan_out leaves its tie cell for the last flop
  #
  # Synthesis may have put a buffer between the tie and the port. Cells and
  # nets left without a load are removed back to the first net still in use.
  set net [$scan_out getNet]
  if { $net != "NULL" } {
    lassign [scan_trace_back $net {}] source
    set source_inst [$block findInst $source]
    if { $source_inst == "NULL" || ![string match *__conb_* [[$source_inst getMaster] getName]] } {
      utl::error FLW 1009 "scan_out\[$index\] is driven from '$source', not from a tie cell."
    }
    $scan_out disconnect
    while { $net != "NULL" && [$net getBTermCount] == 0 } {
      set driver [scan_driver $net]
      if { $driver == "" || [$net getITermCount] > 1 } {
        break
      }
      set next "NULL"
      set inst [$driver getInst]
      if { $inst == $source_inst } {
        $driver disconnect
        set in_use 0
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set in_use 1
          }
        }
        if { !$in_use } {
          odb::dbInst_destroy $inst
        }
      } else {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      set net $next
    }
  }
  $scan_out connect $previous
  incr index
}

global_connect

# Trace each chain from its scan_in and account for every flop
set stitched [dict create]
set lengths {}
set report {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set length 0
  set wire 0
  set last ""
  while { [$scan_out getNet] != $net } {
    set next {}
    foreach load [$net getITerms] {
      if { [[$load getMTerm] getName] == "SCD" } {
        lappend next [$load getInst]
      }
    }
    if { [llength $next] != 1 } {
      utl::error FLW 1010 "Chain $index branches or breaks at net [$net getName]."
    }
    set inst [lindex $next 0]
    if { [dict exists $stitched $inst] } {
      utl::error FLW 1011 "[$inst getName] sits in two chains or twice in one."
    }
    if { $last != "" } {
      lassign [dict get $location $last] x0 y0
      lassign [dict get $location $inst] x1 y1
      set wire [expr { $wire + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    dict set stitched $inst $index
    lappend report "$index $length [$inst getName]"
    set last $inst
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  if { $last == "" || [lsearch -exact $first_stages $last] >= 0 } {
    utl::error FLW 1012 "Chain $index is empty or ends on a synchronizer first stage."
  }
  lappend lengths $length
  puts [format "Scan chain %d (%s): %d flops, scan_in\[%d\] to scan_out\[%d\], %.0f um between flops" \
    $index [lindex $chain_domain $index] $length $index $index [expr { double($wire) / $dbu }]]
}

set missing 0
dict for { inst domain } $domain_of {
  if { ![dict exists $stitched $inst] } {
    puts "Unstitched: [$inst getName] ($domain)"
    incr missing
  }
}
if { $missing > 0 } {
  utl::error FLW 1013 "$missing flops behind the scan muxes are in no chain."
}
puts "Scan chains: [dict size $stitched] flops, lengths [join $lengths { }]"

if { [info exists ::env(REPORTS_DIR)] } {
  set handle [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $handle "# chain position instance"
  puts $handle [join $report "\n"]
  close $handle
}
