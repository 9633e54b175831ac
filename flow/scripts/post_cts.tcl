# Tree clean-up, trunk drivers, branch twins and trunk rule, then setup and hold repair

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

# Split a list of {object x y} in two halves across its longer side
proc split_in_two { items } {
  if { [llength $items] < 2 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# Trunk drivers beside the scan muxes
#
# The builder places its first buffer at the centre of the sinks, about 1 mm
# from the mux, so the mux2_4 drove 0.24 pF at 1.06 ns slew and took 1.08 ns.
# Every trunk is therefore driven from one of the rows just above the mux.
#
# clk_fab has a root buffer per tree (registers, and gates on the macro tree).
# clk_core is the tree at the insertion limit. Its register tree gets no root,
# and the builder's first branch buffers are moved beside the mux to drive the
# trunk themselves, which saves a stage of 0.50 ns. Its gate tree starts at
# two places 0.6 mm apart, and one root for both drove 0.38 pF in 0.64 ns with
# 0.59 ns of slew, so each half gets a root. The same moves on clk_fab raised
# its skew from 0.58 ns to 0.74 and 0.80 ns.
foreach {mux name} {u_scan_mux clk_core u_fab_mux clk_fab} {
  set inst [$block findInst u_clock_mux.$mux]
  lassign [$inst getLocation] x y
  set net_name [[[$inst findITerm X] getNet] getName]
  set registers {}
  set gates {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    if { [string match "*_regs" [get_full_name [get_cells -of_objects $pin]]] } {
      lappend registers [list $pin $pin_x $pin_y]
    } else {
      lappend gates [list $pin $pin_x $pin_y]
    }
  }
  set row 1
  if { $name == "clk_core" } {
    foreach register $registers {
      set top [$block findInst [get_full_name [get_cells -of_objects [lindex $register 0]]]]
      $top setLocation [expr { $x + 2 * $dbu }] [expr { $y + round(2.72 * $row * $dbu) }]
      incr row
    }
    set trees {}
    set part 0
    foreach group [split_in_two $gates] {
      lappend trees gate_$part $group
      incr part
    }
  } else {
    set trees [list register $registers gate $gates]
  }
  foreach {tree items} $trees {
    if { [llength $items] == 0 } {
      continue
    }
    set location [list [expr { double($x) / $dbu + 2.0 }] [expr { double($y) / $dbu + 2.72 * $row }]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins [lmap item $items { lindex $item 0 }] \
      -location $location -buffer_name ${name}_${tree}_root -net_name ${name}_${tree}_trunk
    incr row
  }
}

# Twins for heavily loaded branch buffers
#
# Above the leaves a branch buffer drove up to 18 leaf buffers, or a net
# 1.2 mm wide, 0.28 pF in all, and took 0.57 ns with 0.41 ns of slew into its
# leaves. Each branch buffer over 0.15 pF gets a twin on the same input, one
# row up, and the twin takes the half of the loads on one side of their longer
# extent. Buffers fed straight from a mux are left alone, because their load
# is the trunk wire and a twin would only repeat it.
estimate_parasitics -placement
set mux_nets {}
foreach mux {u_scan_mux u_fab_mux} {
  lappend mux_nets [[[[$block findInst u_clock_mux.$mux] findITerm X] getNet] getName]
}
set heavy {}
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_[0-9]+_} [$inst getName]] || [[[$inst findITerm A] getNet] getName] in $mux_nets } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { [sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_scene] max] > 0.15e-12 } {
    lappend heavy $inst
  }
}
set twins 0
foreach inst $heavy {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend loads [list $iterm $load_x $load_y]
    }
  }
  if { [llength $loads] < 2 } {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach load [lindex [split_in_two $loads] 1] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x [expr { $y + round(2.72 * $dbu) }]
  $twin setPlacementStatus PLACED
  incr twins
}
global_connect
utl::info FLW 990 "$twins heavily loaded branch buffers got a twin."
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
