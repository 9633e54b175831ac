# SoC constraints of one mode at one corner, from the mode's closure SDC

foreach name {ODB MODE CORNER SDC LIBS PARASITICS SOC_SDC SLACKS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1301 "soc_sdc.tcl needs $name."
  }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LIBS) $::env(PARASITICS)] {
  if { ![file readable $path] } {
    utl::error FLW 1302 "soc_sdc.tcl cannot read $path."
  }
}
if { [info exists ::env(NUM_CORES)] } {
  set_thread_count $::env(NUM_CORES)
}
set mode $::env(MODE)
set corner $::env(CORNER)

# Closure session, one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(PARASITICS)
source [file dirname [file normalize [info script]]]/strict_sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Port slacks against the closure SDC, for the check of the SoC SDC
#
# The supply ports are left out, since the netlist view has none.
set block [ord::get_db_block]
set table [open $::env(SLACKS).partial w]
puts $table "# port setup_slack hold_slack ($mode, $corner, closure SDC)"
foreach port [lsort -dictionary [lmap object [get_ports *] { get_name $object }]] {
  if { [[$block findBTerm $port] getSigType] in {POWER GROUND} } {
    continue
  }
  set object [get_ports $port]
  puts $table [list $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $table

# Reference arrivals
#
# at_mean_arrival gives '-clock CLOCK -reference_pin PIN', and OpenSTA then
# counts a port's max delay from the late and its min delay from the early
# arrival of the clock's rising edge at that pin, OCV derate included. Those
# two arrivals replace the reference pin in the SoC SDC.
set source_lines [split [read [set file [open $::env(SDC)]]] "\n"]
close $file
set origin "[file tail $::env(ODB)] at the $corner corner ([file rootname [file tail [lindex $::env(LIBS) 0]]],"
set reference {}
foreach line $source_lines {
  if { [regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock] } {
    set pin [lindex [at_mean_arrival $clock] 3]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    set mean [mean_clock_arrival $clock]
    dict set reference $variable [dict create clock $clock pin [get_full_name $pin] \
      mean $mean late $late early $early]
    utl::info FLW 1303 [format "%s %s %s: mean register arrival %.3f ns, reference %s at %.3f to %.3f ns" \
      $mode $corner $clock $mean [get_full_name $pin] $early $late]
  }
}

# SoC SDC
#
# The closure SDC is copied line by line. The sign-off kit's source line goes,
# each at_mean_arrival becomes a comment with its figures, and every port delay
# that used it gets its clock and a plain number.
set lines [list [lindex $source_lines 0] \
  "# SoC constraints at the $corner corner, written by soc_sdc.tcl from [file tail $::env(SDC)]"]
set propagated 0
foreach line [lrange $source_lines 1 end] {
  if { [regexp {^\s*source\s} $line] } {
    if { [string match "*/signoff/*" $line] } {
      continue
    }
    utl::error FLW 1304 "$::env(SDC) sources another file: $line"
  }

  if { [regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock] } {
    set figures [dict get $reference $variable]
    # Propagation goes ahead of the first budget group and its label
    if { !$propagated } {
      set label [llength $lines]
      while { $label > 0 && [string match "#*" [lindex $lines $label-1]] } {
        incr label -1
      }
      set lines [linsert $lines $label "# Clocks are propagated through the routed tree" \
        "set_propagated_clock \[all_clocks\]" ""]
      set propagated 1
    }
    lappend lines "# Budgets count from the mean arrival of $clock at the block's registers,"
    lappend lines [format "# %.3f ns in %s" [dict get $figures mean] $origin]
    lappend lines "# [file tail $::env(PARASITICS)]). The closure SDC referred them to"
    lappend lines [format "# %s, which %s reaches at %.3f ns early" [dict get $figures pin] $clock [dict get $figures early]]
    lappend lines [format "# and %.3f ns late. Max delays below add the late arrival, min delays the" [dict get $figures late]]
    lappend lines "# early one, and output delays subtract them."
    continue
  }

  if { [regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line \
          -> indent command variable side budget objects] } {
    if { ![dict exists $reference $variable] } {
      utl::error FLW 1305 "\$$variable in $::env(SDC) is not an at_mean_arrival result: $line"
    }
    set figures [dict get $reference $variable]
    set arrival [dict get $figures [expr { $side == "max" ? "late" : "early" }]]
    set delay [expr { $command == "set_input_delay" ? $budget + $arrival : $budget - $arrival }]
    lappend lines [format "%s%s -clock %s -%s %.3f %s" $indent $command [dict get $figures clock] $side $delay $objects]
    continue
  }

  if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line] } {
    utl::error FLW 1306 "soc_sdc.tcl cannot translate: $line"
  }
  lappend lines $line
}

# The removed source line leaves two blank lines after the title
set text [regsub {\n\n\n+} [join $lines "\n"] "\n\n"]
set output [open $::env(SOC_SDC).partial w]
puts -nonewline $output $text
close $output

file rename -force $::env(SLACKS).partial $::env(SLACKS)
file rename -force $::env(SOC_SDC).partial $::env(SOC_SDC)
utl::info FLW 1307 "Wrote $::env(SOC_SDC) and $::env(SLACKS)."
