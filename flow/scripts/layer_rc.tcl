# Wire RC for placement estimates, from the kit's extraction rules

set ::rule_layers {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}

# Each layer takes the rules' resistance at minimum width and the capacitance of
# a wire over substrate with a neighbour on each side at twice the minimum
# spacing, about what a routed net sees. Slow reads the max rules, typ the
# nominal and fast the min.
proc read_rc_rules { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set rc {}
  foreach {number layer} $::rule_layers {
    set pattern "Metal $number OVER 0\nDIST count \[0-9\]+ width \[0-9.\]+\n(\[^E\]*)END DIST"
    if { ![regexp $pattern $text -> table] } {
      utl::error FLW 902 "No OVER 0 table for Metal $number in $path."
    }
    lassign [split [string trim $table] "\n"] first second
    lassign $second distance coupling fringe resistance
    dict set rc $layer [list [expr { 2 * $coupling + $fringe }] $resistance]
  }
  return $rc
}

# Without corners (a single-corner report) the slow rules apply
if { [info exists ::env(CORNERS)] } {
  foreach corner $::env(CORNERS) {
    dict for {layer values} [read_rc_rules $::env(RC_RULES_[string toupper $corner])] {
      lassign $values capacitance resistance
      set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layer met2
    set_wire_rc -corner $corner -clock -layer met3
  }
} else {
  dict for {layer values} [read_rc_rules $::env(RC_RULES_SLOW)] {
    lassign $values capacitance resistance
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# Via resistance is not in the rules: the platform's values
set_layer_rc -via mcon -resistance 9.249146E-3
set_layer_rc -via via -resistance 4.5E-3
set_layer_rc -via via2 -resistance 3.368786E-3
set_layer_rc -via via3 -resistance 0.376635E-3
set_layer_rc -via via4 -resistance 0.00580E-3
