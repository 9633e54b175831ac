# Setup repair on the global placement, then legalization without the fence
source $::env(FLOW_DIR)/scripts/conb_padding.tcl
source $::env(FLOW_DIR)/scripts/west_region.tcl
estimate_parasitics -placement
repair_timing_helper -setup
remove_west_fence
