# Root buffers, trunk rule, then setup and hold repair on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Direct root
#
# With macros on the tree the builder puts the registers below a buffer of
# their own (clkbuf_regs_*), one stage more than the macros and gates get.
# That buffer is removed and its registers' subtree hangs on the root net.
# An empty list would make remove_buffers strip every buffer, the tree too.
set names {}
foreach inst [$block getInsts] {
  if { [string match "clkbuf_regs_*" [$inst getName]] } {
    lappend names [$inst getName]
  }
}
if { [llength $names] > 0 } {
  remove_buffers {*}$names
}

# Root buffers beside the scan muxes
#
# The builder places its first buffer at the centre of the sinks, about 1 mm
# from the mux, so the mux2_4 drove 0.24 pF at 1.06 ns slew and took 1.08 ns.
# A clkbuf_16 one row above each mux takes that wire.
foreach {mux name} {u_scan_mux clk_core_root u_fab_mux clk_fab_root} {
  set inst [$block findInst u_clock_mux.$mux]
  lassign [$inst getLocation] x y
  set location [list [expr { double($x) / $dbu + 2.0 }] [expr { double($y) / $dbu + 2.72 }]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[[$inst findITerm X] getNet] getName] \
    -location $location -buffer_name $name -net_name ${name}_in
}
detailed_placement

# Trunk on met3 and met4 at double width and spacing
#
# Leaf nets keep the default rule, since they are short and many.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunks 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(clk_core_root|clk_fab_root|clkbuf_[0-9])} $name] } {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
    incr trunks
  }
}
utl::info FLW 987 "Trunk rule on $trunks clock nets."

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
