# Antenna repair with margin after the stock rounds, then the router markers
# and antenna violations left after detailed routing

# The stock loop after detailed routing (MAX_REPAIR_ANTENNAS_ITER_DRT) repairs
# without a ratio margin. On pass 5 it left one net into an SRAM input (the
# histogram macro's din0[10]) 2.4% over its ratio after five rounds, each
# diode sized to the ratio itself. Up to three more rounds here repair with
# the 30% margin of the global-route stage, in the same session, on the same
# routing arguments as the stock rounds.
if { ![info exists ::all_args] } {
  utl::error FLW 1111 "The detailed-route arguments of the stock script (all_args) are not visible in this hook."
}
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
  incr rounds
}
utl::info FLW 1112 "$rounds antenna rounds with a 30% margin after the stock rounds."

set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas]
utl::info FLW 1110 "Detailed route: $markers router markers, $antennas nets with antenna violations."
