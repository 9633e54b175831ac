# Legality and timing of the detailed placement
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  utl::error FLW 953 "Detailed placement has $violations violations."
}

# Repair buffers need their supplies too
global_connect
set ::cells_legalized 1
source $::env(FLOW_DIR)/scripts/grid_check.tcl

# The stage has just read the platform's RC, so ours is read again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# Worst correlator path
report_checks -path_delay max -to [get_pins u_sync.*/D] -format full_clock_expanded \
  -fields {fanout} -digits 3 >> $report
report_design_area >> $report
utl::info FLW 954 "Placed timing: [sta::format_time [sta::worst_slack_cmd max] 3] ns WNS,\
 [sta::format_time [sta::total_negative_slack_cmd max] 3] ns TNS"
