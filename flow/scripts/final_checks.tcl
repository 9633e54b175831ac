# Timing of the routed block on the flow's own extraction, both corners

source $::env(FLOW_DIR)/scripts/stage_timing.tcl
stage_timing 6_final
