# Clock-mux checks of one functional mode at one corner, on extracted parasitics

foreach name {ODB LIBS SPEF SDC MODE CORNER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1301 "clock_mux_proof needs $name."
  }
}
foreach path [concat $::env(ODB) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
  if { ![file readable $path] } {
    utl::error FLW 1302 "clock_mux_proof cannot read $path."
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set core_clock [dict get {func_a clk_a func_b clk_b} $mode]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/strict_sdc.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A spoiled run asks for a pulse width that no clock of this period has
if { [info exists ::env(SPOIL)] && $::env(SPOIL) != "" } {
  set_min_pulse_width 9.0 [get_clocks $core_clock]
}

set failures 0
proc result { slack } {
  if { $slack < 0 } {
    incr ::failures
    return FAIL
  }
  return pass
}

# Enable setup and hold at each side's clock gate
foreach gate {u_gate_a u_gate_b} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -to [get_pins u_clock_mux.$gate/GATE]]
    if { [llength $paths] == 0 } {
      puts "FAIL $mode $corner $gate/GATE $check: no check found"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "%s %-6s %-5s %-14s %-8s %8.3f ns  from %s, clock %s" [result $slack] $mode $corner \
      $gate/GATE $check $slack [get_full_name [get_property $path startpoint]] \
      [get_property [get_property $path endpoint_clock] name]]
  }
}

# Minimum pulse width at every sink of the core clock
sta::redirect_string_begin
report_check_types -min_pulse_width -verbose -max_count 100000
set text [sta::redirect_string_end]
set worst ""
set count 0
foreach block [lrange [split [string map {"Pin: " "\x01"} $text] "\x01"] 1 end] {
  set pin [lindex [split $block "\n"] 0]
  if { ![regexp "clock $core_clock \\(" $block] } {
    continue
  }
  if { ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack] } {
    utl::error FLW 1303 "Unread pulse-width check at $pin."
  }
  incr count
  if { $worst == "" || $slack < [lindex $worst 0] } {
    set worst [list $slack $pin]
  }
}
if { $count == 0 } {
  puts "FAIL $mode $corner pulse width: no check on $core_clock"
  incr failures
} else {
  lassign $worst slack pin
  puts [format "%s %-6s %-5s %-14s %-8s %8.3f ns  at %s, worst of %d %s clock pins" [result $slack] $mode $corner \
    "pulse width" low/high $slack $pin $count $core_clock]
}

if { $failures > 0 } {
  utl::error FLW 1304 "Clock-mux checks of $mode at $corner: $failures failures."
}
puts "Clock-mux checks of $mode at $corner passed."
