# Router markers and antenna violations left after detailed routing

set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas]
utl::info FLW 1110 "Detailed route: $markers router markers, $antennas nets with antenna violations."
