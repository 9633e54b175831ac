# Timing report of a stage at both corners, written to REPORTS_DIR/STAGE_timing.rpt

proc stage_timing { stage } {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_tns > $report
  report_wns >> $report
  set figures {}
  foreach scene [get_scenes] {
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
      if { [llength $paths] == 0 } {
        utl::error FLW 1104 "No $name path at $scene."
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend figures "$name $scene [format %.3f $slack]"
      report_checks -path_delay $delay -scenes $scene -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  utl::info FLW 1103 "$stage timing (ns): [join $figures {, }]"
}
