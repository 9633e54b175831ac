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
