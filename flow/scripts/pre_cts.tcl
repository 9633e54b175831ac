# Clock nets for the tree builder
source $::env(FLOW_DIR)/scripts/conb_padding.tcl

# Left to find the nets itself, the builder balanced each clock gate's branch
# against the rest with 85 delay buffers, which put 2.5 ns into the 3.5 ns
# insertion budget, and it buffered the clock ports ahead of the mux. Listed
# nets get a tree each and no balancing: the two scan-mux outputs and the
# output of every clock gate below them.

set block [ord::get_db_block]
set clock_nets {}
foreach root {u_clock_mux.u_scan_mux u_clock_mux.u_fab_mux} {
  lappend clock_nets [[[$block findInst $root] findITerm X] getNet]
}
foreach inst [$block getInsts] {
  if { [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
       && ![string match "u_clock_mux.*" [$inst getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend clock_nets $net
    }
  }
}
set names [lmap net $clock_nets { $net getName }]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $names " "]]
utl::info FLW 985 "Tree builder gets [llength $names] clock nets."
