# Clock gates at their sinks, and the tree builder's clock nets
source $::env(FLOW_DIR)/scripts/conb_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split a gate's sinks in halves across their longer side until each part is
# small enough to be driven by the gate alone
proc split_sinks { sinks max_sinks max_span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $max_sinks && $width + $height <= $max_span } {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# Clock gates as leaf drivers
#
# The placer leaves a gate beside its enable logic, up to 600 um from its
# registers, and the builder then hangs a tree of its own below the gate
# (u_sync history: 225 registers over 870 um, three levels after the gate).
# Each gate is cloned instead, one copy per group of at most
# CLOCK_GATE_MAX_SINKS registers within CLOCK_GATE_MAX_SPAN um (half
# perimeter), and every copy is placed at its group's centre. A gate then sits
# at the leaf level of the register tree and drives its registers directly,
# so gated and free registers see the same depth.
set max_sinks $::env(CLOCK_GATE_MAX_SINKS)
set max_span [expr { $::env(CLOCK_GATE_MAX_SPAN) * $dbu }]
set gates {}
foreach inst [$block getInsts] {
  if { [string match "*__sdlclkp_*" [[$inst getMaster] getName]] && ![string match "u_clock_mux.*" [$inst getName]] } {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set master [$gate getMaster]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set part 0
  foreach group [split_sinks $sinks $max_sinks $max_span] {
    if { $part == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_part$part"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x [expr { round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
    set y [expr { round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
    $copy setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $copy setPlacementStatus PLACED
    incr part
  }
}
global_connect
detailed_placement
utl::info FLW 986 "[llength $gates] clock gates moved to their registers, $clones copies added."

# SRAM clock pins as register sinks
#
# The builder puts macro pins on a separate tree with its own clustering, and
# there they arrived up to 0.5 ns after the registers that take their read
# data. Each SRAM clock pin is moved to a stand-in flop at the pin for the
# build, so it is clustered with the registers beside it. post_cts.tcl moves
# it back and removes the flop.
set ::sram_clock_standins {}
set standin_master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set standin [odb::dbInst_create $block $standin_master "[$inst getName]_${pin}_standin"]
    [$standin findITerm CLK] connect $net
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    $standin setLocation $x $y
    $standin setPlacementStatus PLACED
    lappend ::sram_clock_standins [list $iterm $standin]
  }
}
utl::info FLW 988 "[llength $::sram_clock_standins] SRAM clock pins stand in as flops for the tree build."

# Clock nets for the tree builder
#
# Only the two scan-mux outputs are listed. The gates' outputs are left out,
# so the builder treats each gate as a sink and builds nothing below it.
# Left to find the nets itself, the builder balanced gated branches with 85
# delay buffers and buffered the clock ports ahead of the mux.
#
# The gates still go on the builder's macro tree. Its default clusters of 4
# up to 1,366 um wide left one leaf buffer driving 0.38 pF, so that tree gets
# a cluster size and span of its own.
set names {}
foreach root {u_clock_mux.u_scan_mux u_clock_mux.u_fab_mux} {
  lappend names [[[[$block findInst $root] findITerm X] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -clk_nets [join $names " "]]
