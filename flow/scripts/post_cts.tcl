# Tree clean-up, root buffers and trunk rule, then setup and hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins back from their stand-ins
foreach pair $::sram_clock_standins {
  lassign $pair iterm standin
  set clock_pin [$standin findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $standin
  $iterm connect $net
}

# The edits above leave the estimated parasitics stale, and insert_buffer then
# stops with EST-0104, so they are estimated again.
estimate_parasitics -placement

# Direct root
#
# With macros on the tree the builder puts the registers below a buffer of
# their own (clkbuf_regs_*), one stage more than the macros and gates get,
# and starts each H-tree with a buffer at its centre (clkbuf_0_*). Both are
# removed, so the root buffer at the mux drives the trunk to the first branch
# buffers, one stage fewer on every sink and two fewer on the registers.
# An empty list would make remove_buffers strip every buffer, the tree too.
set names {}
foreach inst [$block getInsts] {
  if { [regexp {^(clkbuf_regs_|clkbuf_0_)} [$inst getName]] } {
    lappend names [$inst getName]
  }
}
if { [llength $names] > 0 } {
  remove_buffers {*}$names
}

# Leaf buffers for sinks on branch nets
#
# Where an H-tree region holds few clusters the builder hangs registers and
# gates straight on a branch buffer, one stage early (up to 0.67 ns of skew).
# Each such group gets a leaf buffer at its centre, and each SRAM clock pin
# one of its own at the pin, because the two pins of one macro lie up to 1 mm
# apart. The builder's dummy loads (clkload*) stay where they are.
set leaf 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_[0-9]+_} [$inst getName]] } {
    continue
  }
  set net_name [[[$inst findITerm X] getNet] getName]
  set pins {}
  set x_sum 0
  set y_sum 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [regexp {clkbuf|clkinv} [get_property $cell ref_name]] || [string match "clkload*" [get_full_name $cell]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { [[$iterm getInst] isBlock] } {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins $pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name clkbuf_sink_$leaf -net_name clknet_sink_$leaf
      incr leaf
      continue
    }
    lappend pins $pin
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set count [llength $pins]
  set location [list [expr { $x_sum / $count / double($dbu) }] [expr { $y_sum / $count / double($dbu) }]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins $pins \
    -location $location -buffer_name clkbuf_sink_$leaf -net_name clknet_sink_$leaf
  incr leaf
}
utl::info FLW 989 "$leaf leaf buffers added below branch buffers."

# Root buffers beside the scan muxes
#
# The builder places its first buffer at the centre of the sinks, about 1 mm
# from the mux, so the mux2_4 drove 0.24 pF at 1.06 ns slew and took 1.08 ns.
# Each tree below a mux (registers, and gates on the macro tree) gets a
# clkbuf_16 of its own one or two rows above the mux, because one buffer for
# both trunks drove 0.36 pF at 0.60 ns.
foreach {mux name} {u_scan_mux clk_core u_fab_mux clk_fab} {
  set inst [$block findInst u_clock_mux.$mux]
  lassign [$inst getLocation] x y
  set net_name [[[$inst findITerm X] getNet] getName]
  set registers {}
  set gates {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if { [string match "*_regs" [get_full_name [get_cells -of_objects $pin]]] } {
      lappend registers $pin
    } else {
      lappend gates $pin
    }
  }
  set row 1
  foreach {pins tree} [list $registers register $gates gate] {
    if { [llength $pins] == 0 } {
      continue
    }
    set location [list [expr { double($x) / $dbu + 2.0 }] [expr { double($y) / $dbu + 2.72 * $row }]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins $pins \
      -location $location -buffer_name ${name}_${tree}_root -net_name ${name}_${tree}_trunk
    incr row
  }
}
detailed_placement

# Trunk on met3 and met4 at double width and spacing
#
# The rule goes on the root nets and the first three branch levels, which
# carry the long wires. Deeper branch and leaf nets keep the default rule,
# since they are short and many, and with the rule on every branch level the
# global router stopped with GRT-0183 (heap underflow) on a level-4 net.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunks 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(clk_(core|fab)_.*_root|clkbuf_[1-3]_)} $name] } {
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
