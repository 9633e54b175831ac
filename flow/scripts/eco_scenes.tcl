# One mode at the sign-off corners, on the parasitics of eco_extract.tcl
#
# Each mode gets a session of its own. With several modes loaded, read_sdc
# -mode put the constraints into the last scene's mode, and with that worked
# around, slacks of the earlier modes read -6.7e36 ns. The mode SDCs also
# choose their port reference pins once per session.

set mode $::env(ECO_MODE)
set corners $::env(ECO_CORNERS)

foreach corner $corners {
  read_liberty $::env(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

set_mode $mode
foreach corner $corners {
  read_spef -name $corner $::env(ECO_SPEF_DIR)/$corner.spef
  define_scene ${mode}_$corner -mode $mode \
    -liberty [list $::env(ECO_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib {*}$::env(ADDITIONAL_LIBS)] \
    -spef $corner
}

# Wire RC for the nets that the repair adds, which have no extraction yet
#
# layer_rc.tcl names the flow's corners, which are not scenes here, so it is
# read as for a single corner (the slow rules everywhere, and its via
# resistances), and each scene then takes its own corner's rules.
set flow_corners $::env(CORNERS)
unset ::env(CORNERS)
source $::env(FLOW_DIR)/scripts/layer_rc.tcl
set ::env(CORNERS) $flow_corners
foreach corner $corners rules $::env(ECO_RC_RULES) {
  dict for {layer values} [read_rc_rules $rules] {
    lassign $values capacitance resistance
    set_layer_rc -corner ${mode}_$corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -corner ${mode}_$corner -signal -layer met2
  set_wire_rc -corner ${mode}_$corner -clock -layer met3
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack of every scene, as {scene setup hold}
proc eco_worst_slacks { } {
  set slacks {}
  foreach scene [get_scenes] {
    set row [list $scene]
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
      if { [llength $paths] == 0 } {
        utl::error FLW 1120 "No $delay path at $scene."
      }
      lappend row [get_property [lindex $paths 0] slack]
    }
    lappend slacks $row
  }
  return $slacks
}

# Pins over a limit at one scene: check is max_slew, max_capacitance or max_fanout
proc eco_violators { check scene } {
  set path $::env(ECO_WORK_DIR)/violators.rpt
  report_check_types -$check -violators -scenes $scene > $path
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}
