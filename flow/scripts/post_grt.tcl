# After global routing and repair: clock balance on the global routes, antenna
# repair with margin, then the stage's own checks and timing report

source $::env(FLOW_DIR)/scripts/clock_balance.tcl
clock_balance

# The SRAM views carry an antenna gate area on each input (sram_views.py), so
# nets into the macros are repaired too. The margin covers the ratio that the
# routed wires add over the guides.
repair_antennas -iterations 5 -ratio_margin 30
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  utl::error FLW 1102 "Placement after antenna repair has $violations violations."
}
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/stage_timing.tcl
stage_timing 5_1_grt
