# SRAM read paths of one functional mode at one corner, with the read at the
# run-time views' 3 ns, on extracted parasitics

foreach name {ODB LIBS SPEF SDC MODE CORNER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1401 "sram_reads needs $name."
  }
}
foreach path [concat $::env(ODB) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
  if { ![file readable $path] } {
    utl::error FLW 1402 "sram_reads cannot read $path."
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/strict_sdc.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The used read ports: port 1 of every macro
set macros [get_cells -hierarchical *.u_macro]
if { [llength $macros] != 8 } {
  utl::error FLW 1403 "[llength $macros] SRAM macros found, not 8."
}

set failures 0
foreach macro $macros {
  set name [get_full_name $macro]
  set paths [find_timing_paths -through [get_pins $name/dout1*] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] < 32 } {
    utl::warn FLW 1404 "$name: [llength $paths] read paths, not 32."
    incr failures
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set points [get_property $worst points]
  set start_pin [get_full_name [get_property [lindex $points 0] pin]]
  set start_arrival [get_property [lindex $points 0] arrival]

  # The read as timed: from the falling edge at clk1 to dout1, which starts
  # the path. The pin query below ends the life of the path objects above.
  set clock_arrival [get_property [get_pins $name/clk1] arrival_max_fall]
  set read ""
  if { [string match "$name/dout1*" $start_pin] && $clock_arrival != "" } {
    set read [expr { $start_arrival - $clock_arrival }]
  }
  if { $read == "" } {
    utl::warn FLW 1406 "$name: its worst read path does not start at dout1."
    incr failures
    continue
  }
  set verdict pass
  if { $slack < 0 || $read < 3.299 } {
    set verdict FAIL
    incr failures
  }
  puts [format "%s %s %s %-28s read %.3f ns, worst slack %7.3f ns to %s" $verdict $mode $corner $name $read $slack \
    $endpoint]
}
report_checks -through [get_pins -hierarchical *.u_macro/dout1*] -path_delay max -format full_clock_expanded \
  -fields {slew cap} -digits 3

if { $failures > 0 } {
  utl::error FLW 1405 "$failures SRAM read ports fail or lack paths in $mode at $corner."
}
puts "SRAM reads of $mode at $corner met"
