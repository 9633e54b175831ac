# Global routing: tie-cell padding for the repair legalizations, and the
# capacity that the router leaves free on each layer

source $::env(FLOW_DIR)/scripts/conb_padding.tcl

# Layer adjustments are set here, not in FASTROUTE_TCL, because the placer
# reads those and would inflate cells by them. Values from GRT_LAYER_ADJUST
# (met1 to met4).
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
  if { $adjustment eq "" } {
    utl::error FLW 1101 "GRT_LAYER_ADJUST needs four values, met1 to met4."
  }
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets no lower than MIN_CLK_ROUTING_LAYER
#
# The platform sets the clocks' layers in the floorplan session only, and
# they do not reach the global route's session. Pass 19's global route
# therefore took clock nets down to met1: a clk_fab branch net had 587 um of
# its 1,577 um on met1, and its far buffer arrived 0.28 ns late.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
