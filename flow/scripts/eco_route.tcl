# Detailed routing of the ECO nets on their global routes, antenna repair and
# filler cells

read_db $::env(ECO_ODB)
source $::env(FLOW_DIR)/scripts/pre_grt.tcl

# Wires off the nets of pins that had no access point in an earlier attempt
#
# On the routed database detailed_route stopped with DRT-1231 on pins of nets
# that the ECO had not touched. Such a net routes once its old wire is gone,
# so flow/Makefile keeps each failed attempt's log and starts again.
set block [ord::get_db_block]
set cleared {}
foreach log [glob -nocomplain $::env(LOG_DIR)/5_4_eco_route_*.log] {
  set handle [open $log]
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    set pin_name [string range $pin [expr { $slash + 1 }] end]

    # On an SRAM the pins of one bus failed one attempt after another (pass
    # 20: dout1[5], then dout1[7] of u_map.u_bank1), so the whole bus goes.
    set bus [regsub {\[[0-9]+\]$} $pin_name {}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if { $name ne $pin_name && !([$inst isBlock] && [regsub {\[[0-9]+\]$} $name {}] eq $bus) } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
  }
  close $handle
}
utl::info FLW 1143 "[llength $cleared] nets routed afresh after DRT-1231 in an earlier attempt."

# Wires off the nets that an earlier route of this stage left open
#
# On pass 6 the ECO route left clknet_2_3_0_clk_core, a net of the trunk rule
# that the ECO had not touched, in four pieces without a router marker, where
# the database before the ECO had it whole. flow/Makefile finds such nets in
# the extracted SPEF (spef_opens.py) and runs this script again on the routed
# database with their names in ECO_OPEN_NETS.
set reopened {}
if { [info exists ::env(ECO_OPEN_NETS)] && $::env(ECO_OPEN_NETS) ne "" } {
  set handle [open $::env(ECO_OPEN_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 1145 "Open net $name is not in the database."
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend reopened $name
  }
  close $handle
  utl::info FLW 1146 "[llength $reopened] open nets routed afresh: [join $reopened {, }]."
}

# Nets that the router's checker flags before any route
#
# The detailed-route stage leaves a few markers that only a fresh session
# sees. On a copy of pass 11's database the checker found four met3 spacing
# markers on clknet_2_3_0_clk_fab_int_regs_t3, between two 0.6 um trunk jogs
# 0.23 um apart. This stage's detailed route then tore up that stretch alone,
# and the net came back without the met4 wire beyond the cut, open and with no
# marker, even where the ECO had changed nothing. Such nets lose their wires
# here and are routed whole, at the default rule like every trunk in this
# stage, as the open nets of passes 6 to 12 were. In pass 13 the trunks had
# their rule put back for this route, and sign-off found 14 met3 spacing
# markers between trunks and the signal nets routed beside them.
set flagged {}
set report $::env(REPORTS_DIR)/5_4_eco_drc_before.rpt
drt::check_drc -output_file $report
set handle [open $report]
foreach line [regexp -all -inline -line {^\s*srcs:.*$} [read $handle]] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if { $name ni $flagged && $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend flagged $name
    }
  }
}
close $handle
utl::info FLW 1149 "[llength $flagged] nets in checker markers before the route, routed whole: [join $flagged {, }]."

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Antennas
#
# The rerouted nets can break antenna rules again, and each repair costs one
# more detailed route.
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(ECO_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 1140 "ECO route: $markers router markers, $antennas nets with antenna violations after $rounds repairs."
if { $markers > 0 } {
  utl::error FLW 1141 "ECO route left $markers router markers."
}

# On pass 4 one net kept a long met2 run over the side-area ratio after three
# rounds, where the diode that repair_antennas adds does not help. Such a net
# is left to sign-off's antenna check, which judges the GDS, and is named here.
if { $antennas > 0 } {
  utl::warn FLW 1144 "ECO route left $antennas nets over an antenna ratio, listed in 5_4_eco_antennas.log."
}

# Antenna diodes from the routed stage can stand beside a tie cell inside its
# padding, which check_placement would count, so the padding is dropped for the
# fill and the check. Sign-off's drc judges the spacing itself (npc.2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  utl::error FLW 1142 "Placement after the ECO route has $violations violations."
}

write_db $::env(ECO_OUT)
