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
# Those sinks get leaf buffers, one per group of at most CTS_CLUSTER_SIZE
# within CLOCK_LEAF_SPAN um (half perimeter), split with pre_cts.tcl's
# split_sinks, because one buffer for all of a branch's sinks drove 600 um of
# wire at 0.40 ns of slew. Each SRAM clock pin gets one of its own, 70% of
# the way from the branch buffer to the pin, because the two pins of one macro
# lie up to 1 mm apart. A buffer at the pin left the branch buffer driving the
# whole way (0.31 pF, 0.53 ns), and one halfway gave 0.26 ns of slew at the pin
# at the typical corner. The builder's dummy
# loads (clkload*) stay where they are.
set leaf 0
set leaf_span [expr { $::env(CLOCK_LEAF_SPAN) * $dbu }]
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_[0-9]+_} [$inst getName]] } {
    continue
  }
  set net_name [[[$inst findITerm X] getNet] getName]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [regexp {clkbuf|clkinv} [get_property $cell ref_name]] || [string match "clkload*" [get_full_name $cell]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { [[$iterm getInst] isBlock] } {
      lassign [$inst getLocation] driver_x driver_y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins $pin \
        -location [list [expr { (0.7 * $x + 0.3 * $driver_x) / $dbu }] [expr { (0.7 * $y + 0.3 * $driver_y) / $dbu }]] \
        -buffer_name clkbuf_sink_$leaf -net_name clknet_sink_$leaf
      incr leaf
      continue
    }
    lappend sinks [list $pin $x $y]
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  foreach group [split_sinks $sinks $::env(CTS_CLUSTER_SIZE) $leaf_span] {
    set count [llength $group]
    set x [expr { [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double($count) / $dbu }]
    set y [expr { [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double($count) / $dbu }]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -load_pins [lmap sink $group { lindex $sink 0 }] \
      -location [list $x $y] -buffer_name clkbuf_sink_$leaf -net_name clknet_sink_$leaf
    incr leaf
  }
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
# Above the leaves a branch buffer drove up to 0.36 pF of wire and buffers,
# and took 0.69 ns with 0.56 ns of slew into its leaves, which then took
# 0.51 ns more. Each clock buffer over CLOCK_BRANCH_CAP pF gets a twin on the
# same input, one row up, and the twin takes the half of the loads on one side
# of their longer extent. Up to three rounds, because a twin adds load to the
# net above it. Buffers fed straight from a mux get twins beside them, and
# only while the mux drives less than CLOCK_MUX_CAP pF, because each twin
# there loads the mux (28 loads and 1.0 ns in a trial without that bound).
set mux_nets {}
foreach mux {u_scan_mux u_fab_mux} {
  lappend mux_nets [[[[$block findInst u_clock_mux.$mux] findITerm X] getNet] getName]
}
# Each half's driver goes halfway from the old place toward its loads, so
# that a lone far leaf is not reached by one long wire. On the first three
# levels of clk_fab that lengthened the trunk wires above them (a level-2 net
# went from 0.06 to 0.24 pF, and the latest fab sink from 2.98 to 3.29 ns), so
# those twins stay beside the buffer, as do the twins of buffers at a mux.
proc halfway { x y loads } {
  set count [llength $loads]
  set load_x [expr { [::tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double($count) }]
  set load_y [expr { [::tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double($count) }]
  return [list [expr { round(($x + $load_x) / 2) }] [expr { round(($y + $load_y) / 2) }]]
}

set branch_cap [expr { $::env(CLOCK_BRANCH_CAP) * 1e-12 }]
set mux_cap [expr { $::env(CLOCK_MUX_CAP) * 1e-12 }]
set twins 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set heavy {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^(clkbuf_[0-9]+_|clk_(core|fab)_.*_root)} $name] } {
      continue
    }
    set input_net [get_nets [[[$inst findITerm A] getNet] getName]]
    if { [get_full_name $input_net] in $mux_nets && [sta::Net_capacitance $input_net [sta::cmd_scene] max] > $mux_cap } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { [sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_scene] max] > $branch_cap } {
      lappend heavy $inst
    }
  }
  if { [llength $heavy] == 0 } {
    break
  }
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
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_t$round"]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block "[$net getName]_t$round"]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    lassign [split_in_two $loads] kept moved
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [$inst getLocation] x y
    if { [[[$inst findITerm A] getNet] getName] in $mux_nets || [regexp {^clkbuf_[1-3]_.*clk_fab} [$inst getName]] } {
      $twin setLocation $x [expr { $y + round(2.72 * $dbu) }]
    } else {
      lassign [halfway $x $y $kept] kept_x kept_y
      lassign [halfway $x $y $moved] moved_x moved_y
      $inst setLocation $kept_x $kept_y
      $twin setLocation $moved_x $moved_y
    }
    $twin setPlacementStatus PLACED
    incr twins
  }
  global_connect
  detailed_placement
}
utl::info FLW 990 "$twins heavily loaded clock buffers got a twin."

# Long third-level branches
#
# A third-level branch net has no trunk rule, and with one load it can run
# 900 um.
# In pass 21 the one from clkbuf_3_7_0_clk_fab_int_regs_t3 to clkbuf_4_15 had
# 1.09 ns of slew at its load on the routed extraction, against 0.66 ns on the
# global-route estimate, so clk_fab's latest sinks came 0.2 ns later than the
# balance after global routing saw them, over the 3.5 ns insertion target. A
# clkbuf_16 halfway along each such net longer than CLOCK_BRANCH_LENGTH um is
# placed here, before any route exists, since a buffer put into a globally
# routed net left the net's old route in place (pass 22).
set split 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_3_} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  lassign [[$inst findITerm X] getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  if { abs($x1 - $x0) + abs($y1 - $y0) <= $::env(CLOCK_BRANCH_LENGTH) * $dbu } {
    continue
  }
  set repeater [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_r"]
  [$repeater findITerm A] connect $net
  set repeater_net [odb::dbNet_create $block "[$net getName]_r"]
  $repeater_net setSigType CLOCK
  [$repeater findITerm X] connect $repeater_net
  $load disconnect
  $load connect $repeater_net
  $repeater setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
  $repeater setPlacementStatus PLACED
  utl::info FLW 996 [format "Branch %s split, %.0f um." [$net getName] \
    [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]]
  incr split
}
if { $split > 0 } {
  global_connect
  detailed_placement
}

# Clock-pin slew at the typical corner
#
# Sign-off holds every register and SRAM clock pin to 150 ps at the typical
# corner. A leaf driver (buffer or clock gate) whose sinks read more than
# CLOCK_SLEW_TARGET on placement parasitics gets a twin that takes the half of
# its sinks on one side, up to three rounds. The target leaves room for the
# routed wire, which read up to 1.6 times the estimate on long leaf nets.
proc typ_slew { pin } {
  sta::redirect_string_begin
  report_slews -scenes typ $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall] } {
    utl::error FLW 991 "No typical slew for [get_full_name $pin]: $text"
  }
  return [expr { max($rise, $fall) }]
}

proc clock_sink_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {__(s?e?df|dl)} $ref] && ![regexp {clkp} $ref] } {
      lappend pins $pin
    }
  }
  return [concat $pins [get_pins -hierarchical {*/clk0 */clk1}]]
}

proc leaf_driver { pin } {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 0 } {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# Early leaves
#
# Each tree must stay within CLOCK_SKEW_TARGET from its latest sink. A leaf
# buffer whose sinks all arrive earlier than that becomes a clock delay buffer,
# which adds 0.13 to 0.41 ns at the slow corner (clkdlybuf4s18 or s25 against
# clkbuf_16 at 5 to 35 fF). A smaller clkbuf added only 0.02 ns at these
# loads. The sinks of a clock gate count for the buffer that drives the gate.
# The slew step below splits any leaf that this leaves too slow.
proc input_driver { inst } {
  set input [expr { [string match "*sdlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A" }]
  set net [[$inst findITerm $input] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_root { inst } {
  while { ![string match "u_clock_mux.*" [$inst getName]] } {
    set inst [input_driver $inst]
    if { $inst == "" } {
      return ""
    }
  }
  return [$inst getName]
}

proc clock_arrival { pin } {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      return [expr { [$path arrival] * 1e9 }]
    }
  }
  return ""
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_checks -path_delay max > /dev/null
set resized 0
foreach {tree root} {core u_clock_mux.u_scan_mux fab u_clock_mux.u_fab_mux} {
  set leaves {}
  set latest 0.0
  foreach pin [clock_sink_pins] {
    set arrival [clock_arrival $pin]
    if { $arrival == "" } {
      continue
    }
    set driver [leaf_driver $pin]
    if { $driver == "" } {
      continue
    }
    if { [string match "*sdlclkp*" [[$driver getMaster] getName]] } {
      set driver [input_driver $driver]
    }
    if { $driver == "" || ![string match "*clkbuf_16" [[$driver getMaster] getName]] } {
      continue
    }
    if { [tree_root $driver] != $root } {
      continue
    }
    dict lappend leaves $driver $arrival
    set latest [expr { max($latest, $arrival) }]
  }
  set bound [expr { $latest - $::env(CLOCK_SKEW_TARGET) }]
  dict for {driver arrivals} $leaves {
    set deficit [expr { $bound - [tcl::mathfunc::max {*}$arrivals] }]
    if { $deficit <= 0.05 } {
      continue
    }
    set cell [expr { $deficit > 0.25 ? "clkdlybuf4s25_2" : "clkdlybuf4s18_2" }]
    replace_cell [$driver getName] sky130_fd_sc_hd__$cell
    incr resized
  }
}
utl::info FLW 995 "$resized early leaf buffers became delay buffers."

set slew_target $::env(CLOCK_SLEW_TARGET)
set split_drivers 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set slow_drivers {}
  foreach pin [clock_sink_pins] {
    if { [typ_slew $pin] > $slew_target } {
      set driver [leaf_driver $pin]
      if { $driver != "" && $driver ni $slow_drivers } {
        lappend slow_drivers $driver
      }
    }
  }
  if { [llength $slow_drivers] == 0 } {
    break
  }
  foreach inst $slow_drivers {
    set master [$inst getMaster]
    set gate [string match "*sdlclkp*" [$master getName]]
    set output [$inst findITerm [expr { $gate ? "GCLK" : "X" }]]
    set net [$output getNet]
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
    set twin [odb::dbInst_create $block $master "[$inst getName]_split$round"]
    foreach input [expr { $gate ? {CLK GATE SCE} : {A} }] {
      [$twin findITerm $input] connect [[$inst findITerm $input] getNet]
    }
    set twin_net [odb::dbNet_create $block "[$net getName]_split$round"]
    $twin_net setSigType CLOCK
    [$twin findITerm [expr { $gate ? "GCLK" : "X" }]] connect $twin_net
    set half [lindex [split_in_two $loads] 1]
    foreach load $half {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    set count [llength $half]
    set x [expr { round([::tcl::mathop::+ {*}[lmap load $half { lindex $load 1 }]] / double($count)) }]
    set y [expr { round([::tcl::mathop::+ {*}[lmap load $half { lindex $load 2 }]] / double($count)) }]
    $twin setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $twin setPlacementStatus PLACED
    incr split_drivers
  }
  global_connect
  detailed_placement
}
utl::info FLW 992 "$split_drivers leaf drivers split for clock-pin slew at the typical corner."

# Trunk on met3 and met4 at double width and spacing
#
# The rule goes on the root nets and the first two branch levels, which carry
# the longest wires. Deeper branch and leaf nets keep the default rule, since
# they are short and many. With the rule on every branch level the global
# router stopped with GRT-0183 (heap underflow) on a level-4 net, and with it
# on the third level and its twins (pass 4) it dropped the rule from four
# level-3 nets for congestion and then stopped the same way on a fifth.
#
# The spacing is the layers' minimum. At double spacing the root trunks from
# the muxes took the 40 um channel above them only in part: the global router
# sent clk_core's and clk_fab's gate trunks round the histogram macro, 1.7 to
# 1.9 times their half-perimeter (2.3 and 3.3 mm), and on the same placement
# the clock report on global-route parasitics read 3.79 ns insertion and
# 0.74 ns skew on clk_core and 0.84 ns skew on clk_fab in func_a. At minimum
# spacing it read 3.50 / 0.45 ns and 0.60 ns (runs/clock_tree.rst, round 6).
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.3 met4 0.3}
set trunks 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(clk_(core|fab)_.*_root|clkbuf_[1-2]_)} $name] } {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
    incr trunks
  }
}
utl::info FLW 987 "Trunk rule on $trunks clock nets."

# Port delays count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again. ORFS has dropped SDC_FILE by now. With the
# tree built, the SDC times both formats at once (see its Formats section), so
# this repair and every later stage, which read the constraints written here,
# see the paths that exist only in format B.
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

# Clock-pin slew check at the typical corner, before routing
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [clock_sink_pins] {
  set slew [typ_slew $pin]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if { $slew > $::env(CLOCK_SLEW_LIMIT) } {
    incr over
  }
}
utl::info FLW 993 "Clock-pin slew at typ: worst [format %.3f $worst_slew] ns at $worst_pin, $over pins over $::env(CLOCK_SLEW_LIMIT) ns."
if { $over > 0 } {
  utl::error FLW 994 "$over clock pins over $::env(CLOCK_SLEW_LIMIT) ns of slew at the typical corner."
}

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
