# Synthesis of porrima_svs: per unit, with inferred scan clock gates, then flattened
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse, one unit at a time
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# Clock gates before flop mapping
#
# Yosys leaves the gate's scan enable tied low, so the new gates are marked here
# and their SCE pins are moved onto scan_en once the design is flat.
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  if { [string first "\$" [lindex [split $gate /] end]] >= 0 } {
    setattr -set inferred_clock_gate 1 $gate
  }
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Flatten with each cell under its unit's name (u_sync._123_)
foreach module [tee -q -s result.string select -list-mod *] {
  yosys rename -enumerate $module/c:*
}
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $::env(DESIGN_NAME)
opt_clean -purge

# Scan flops in place of plain ones, by a map written here
#
# Each flop becomes its scan twin under the same name (dfrtp_1 to sdfrtp_1), so
# that SDC exceptions naming registers still hold. OpenROAD's scan_replace would
# pick sdfrbp for dfrtp, a larger cell with an unused Q_N. The clock-mux
# registers run ahead of the scan mux and stay out of the chains. Until the
# chains are stitched, SCD takes the flop's own Q.
set flop_pins {
  dfxtp {CLK D} {Q}
  dfrtp {CLK D RESET_B} {Q}
  dfstp {CLK D SET_B} {Q}
  dfxbp {CLK D} {Q Q_N}
  dfrbp {CLK D RESET_B} {Q Q_N}
  dfsbp {CLK D SET_B} {Q Q_N}
  dfrtn {CLK_N D RESET_B} {Q}
  edfxtp {CLK D DE} {Q}
}
set scan_map $::env(OBJECTS_DIR)/scan_map.v
set handle [open $scan_map w]
set flop_types {}
foreach {flop inputs outputs} $flop_pins {
  foreach size {1 2 4} {
    set plain sky130_fd_sc_hd__${flop}_$size
    if { [llength [tee -q -s result.string select -list t:$plain]] == 0 } {
      continue
    }
    lappend flop_types t:$plain
    if { [llength $flop_types] > 1 } {
      lappend flop_types %u
    }
    set ports [concat $inputs $outputs]
    set connections {}
    foreach port $ports {
      lappend connections ".$port\($port\)"
    }
    lappend connections ".SCD(Q)" ".SCE(1'b0)"
    puts $handle "module $plain ([join $ports {, }]);"
    puts $handle "  input [join $inputs {, }];"
    puts $handle "  output [join $outputs {, }];"
    puts $handle "  sky130_fd_sc_hd__s${flop}_$size _TECHMAP_REPLACE_ ([join $connections {, }]);"
    puts $handle "endmodule"
  }
}
close $handle
if { [llength $flop_types] == 0 } {
  error "No flops to swap for scan flops."
}
techmap -map $scan_map {*}$flop_types n:u_clock_mux.* %d

set scan_cells [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_* a:inferred_clock_gate %i \
  t:sky130_fd_sc_hd__s*df* %u]
yosys cd $::env(DESIGN_NAME)
foreach cell $scan_cells {
  connect -port [lindex [split $cell /] end] SCE scan_en
}
yosys cd ..
puts "Scan flops and inferred clock gates on scan_en: [llength $scan_cells]"

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
