# Setup and hold repair on the built tree

# Port delays count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again. ORFS has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  utl::error FLW 980 "Placement after the tree repair has $violations violations."
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
report_clock_skew >> $report
utl::info FLW 981 "After the tree: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns WNS,\
 [sta::format_time [sta::total_negative_slack_cmd max] 3] ns TNS, hold\
 [sta::format_time [sta::worst_slack_cmd min] 3] ns"
