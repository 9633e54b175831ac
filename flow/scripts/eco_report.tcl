# Timing and electrical limits of the ECO result in one mode at every corner

source $::env(PLATFORM_TCL)
read_db $::env(ECO_ODB)
source $::env(FLOW_DIR)/scripts/eco_scenes.tcl

set report $::env(REPORTS_DIR)/5_4_eco_$mode.rpt
set handle [open $report w]
close $handle

set failures {}
foreach scene [get_scenes] {
  set figures {}
  foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
    if { [llength $paths] == 0 } {
      utl::error FLW 1150 "No $name path at $scene."
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend figures "$name [format %.3f $slack] ns at [get_full_name [get_property $path endpoint]]\
 from [get_full_name [get_property $path startpoint]]"
    if { $slack < 0 } {
      lappend failures "$name at $scene"
    }
    report_checks -path_delay $delay -scenes $scene -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report
  }
  foreach check {max_slew max_capacitance max_fanout} {
    set pins [eco_violators $check $scene]
    lappend figures "[llength $pins] $check violations"
    if { [llength $pins] > 0 } {
      lappend failures "$check at $scene: [lrange $pins 0 4]"
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene >> $report
  utl::info FLW 1151 "ECO result at $scene: [join $figures {, }]."
}
report_design_area >> $report

# A miss left here is judged again by the sign-off command on the final
# database, so it is reported and the build goes on to fill, GDS and views.
if { [llength $failures] > 0 } {
  utl::warn FLW 1152 "ECO result misses in $mode: [join $failures {; }]."
}
