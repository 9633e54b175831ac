# Scan chains, then every pin where the released block has it

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(PINS_TCL)
