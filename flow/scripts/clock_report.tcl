# Clock insertion delay and skew from the clock ports, for one mode

set script_dir [file dirname [file normalize [info script]]]

foreach name {ODB SDC MODE SLOW_LIBS RC_RULES_SLOW INSERTION_LIMIT SKEW_LIMIT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 960 "clock_report needs $name."
  }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(SLOW_LIBS) $::env(RC_RULES_SLOW)] {
  if { ![file readable $path] } {
    utl::error FLW 961 "clock_report cannot read $path."
  }
}
set mode $::env(MODE)

source $script_dir/strict_sdc.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset -nocomplain ::env(CORNERS)
source $script_dir/layer_rc.tcl
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  if { ![file readable $::env(SPEF)] } {
    utl::error FLW 963 "clock_report cannot read $::env(SPEF)."
  }
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics ([file tail $::env(SPEF)])"
} elseif { [info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) == 1 } {
  # A database from global routing or later carries its routes, and the
  # estimate then follows each net's route, detours round the macros included
  if { ![grt::have_routes] } {
    utl::error FLW 964 "clock_report: $::env(ODB) has no global routes."
  }
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Each tree below a scan mux is one domain. Insertion is the latest rising
# arrival at a register or SRAM clock pin, from the clock port through the mux,
# with the SDC's derates. Skew is the spread of those arrivals in the domain.

# Trace a tree through buffers, inverters and clock gates to its sinks
proc trace_sinks { root_pin } {
  set block [ord::get_db_block]
  lassign [split $root_pin /] inst_name pin_name
  set root [[$block findInst $inst_name] findITerm $pin_name]
  set nets [list [$root getNet]]
  set sinks {}
  set others {}
  set stages 0
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        set full "[$inst getName]/$pin"
        if { [regexp {__diode_} $master_name] } {
          # Antenna diodes from routing load the net but end no path
          continue
        } elseif { [$master isBlock] && [regexp {^clk[01]$} $pin] } {
          lappend sinks $full
        } elseif { [regexp {__(s?e?df|dl)} $master_name] && [string match CLK* $pin] } {
          lappend sinks $full
        } elseif { [regexp {__(s?dlclkp)_} $master_name] && $pin == "CLK" } {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif { [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master_name] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
          incr stages
        } else {
          lappend others $full
        }
      }
    }
    set nets $next
  }
  return [list $sinks $others $stages]
}

proc rise_arrival { pin_name } {
  foreach vertex [[get_pins $pin_name] vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      return [expr { [$path arrival] * 1e9 }]
    }
  }
  return ""
}

report_checks -path_delay max > /dev/null

set failures 0
set macro_pins 0
puts "Clock report, mode $mode, slow corner with the SDC's derates, $parasitics"
puts [format "%-6s %-5s %6s %6s %9s %8s %8s  %s" mode tree sinks macros insertion earliest skew result]
foreach {tree root} {core u_clock_mux.u_scan_mux/X fab u_clock_mux.u_fab_mux/X} {
  lassign [trace_sinks $root] sinks others buffers
  if { $buffers == 0 } {
    puts "FAIL $tree: no buffer below $root, so no clock tree has been built"
    incr failures
    continue
  }
  foreach other $others {
    puts "FAIL $tree: the clock reaches $other, which is not a clock pin"
    incr failures
  }
  set latest -1e9
  set earliest 1e9
  set macros 0
  set worst_pin ""
  foreach sink $sinks {
    if { [string match {*/clk[01]} $sink] } {
      incr macros
    }
    set arrival [rise_arrival $sink]
    if { $arrival == "" } {
      puts "FAIL $tree: no clock arrives at $sink"
      incr failures
      continue
    }
    if { $arrival > $latest } {
      set latest $arrival
      set worst_pin $sink
    }
    set earliest [expr { min($earliest, $arrival) }]
  }
  incr macro_pins $macros
  set skew [expr { $latest - $earliest }]
  set result pass
  if { $latest > $::env(INSERTION_LIMIT) || $skew > $::env(SKEW_LIMIT) } {
    set result FAIL
    incr failures
  }
  puts [format "%-6s %-5s %6d %6d %9.3f %8.3f %8.3f  %s (latest at %s)" $mode $tree [llength $sinks] \
    $macros $latest $earliest $skew $result $worst_pin]
}

# Every SRAM clock pin must hang on one of the two trees
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr expected 2
  }
}
if { $macro_pins != $expected } {
  puts "FAIL SRAM clock pins on the trees: $macro_pins of $expected"
  incr failures
}

if { $failures > 0 } {
  utl::error FLW 962 "Clock report for $mode: $failures failures."
}
puts "Clock report for $mode passed: insertion at most $::env(INSERTION_LIMIT) ns, skew at most\
 $::env(SKEW_LIMIT) ns, $macro_pins SRAM clock pins counted."
