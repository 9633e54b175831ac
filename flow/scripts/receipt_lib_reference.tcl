# Port timing of the routed netlist, flat, as the reference for one Liberty model

foreach name {NETLIST SPEF LIBS SDC TRANSITION LOAD DERATES OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "receipt_lib_reference.tcl needs $name."
  }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(LIBS) $::env(SDC)] {
  if { ![file readable $path] } {
    error "receipt_lib_reference.tcl cannot read $path."
  }
}
if { $::env(DERATES) ni {sdc none} } {
  error "DERATES must be sdc or none, not $::env(DERATES)."
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design porrima_svs
read_spef $::env(SPEF)

# Port loads and edges ahead of the first timing update
#
# OpenSTA keeps only the reduced form of a SPEF net once it has been timed,
# and a load set after that replaces the net by the bare pin capacitance.
# The SDC's at_mean_arrival times the design, so the loads are set here.
set_input_transition $::env(TRANSITION) [all_inputs]
set_load $::env(LOAD) [all_outputs]

# Mode constraints without port delays, drivers and loads
set port_commands {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $port_commands {
  rename ::$command ::${command}_kept
  proc ::$command { args } {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command $port_commands {
  rename ::$command {}
  rename ::${command}_kept ::$command
}

# A Liberty model holds no clock uncertainty, because the SoC applies its own
# to the clock that reaches the block's port.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
if { $::env(DERATES) == "none" } {
  unset_timing_derate
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}

set out [open $::env(OUT).partial w]
puts $out "transition $::env(TRANSITION)"
puts $out "load $::env(LOAD)"
puts $out "derates $::env(DERATES)"
puts $out "netlist $::env(NETLIST)"
puts $out "spef $::env(SPEF)"
puts $out "sdc $::env(SDC)"
puts $out "clock_ports [lsort $clock_ports]"
foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction]"
}

proc ns { seconds } {
  return [format "%.5f" [expr { $seconds * 1e9 }]]
}

# Capture edge of a path end, rising or falling at the register's clock pin
proc capture_edge { path_end } {
  if { [[$path_end target_clk_edge] transition] == "^" } {
    return rising
  }
  return falling
}

# Arrival at an output that the SDC leaves untimed, such as a scan output
# in a functional mode
#
# The model still holds an arc for it, so the arrival is read from the
# port's own paths, which no exception removes.
proc untimed_arrival { out port_name clock launch transition side } {
  set vertex [lindex [[sta::find_pin $port_name] vertices] 0]
  set clock_name [get_name $clock]
  set launch_mark [dict get {rise ^ fall v} $launch]
  set transition_mark [dict get {rise ^ fall v} $transition]
  set edge_time [lindex [$clock waveform] [expr { $launch == "rise" ? 0 : 1 }]]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ ([v^])(?:max|min) (\S+) ([v^]) } [$path tag] -> mark name edge]
         && $mark == $transition_mark && $name == $clock_name && $edge == $launch_mark } {
      lappend found [expr { [$path arrival] - $edge_time }]
    }
  }
  $paths finish
  if { $found != {} } {
    set type [dict get {rise rising_edge fall falling_edge} $launch]
    set delay [tcl::mathfunc::$side {*}$found]
    puts $out "$type $port_name $clock_name $transition $side [ns $delay] untimed"
  }
}

# Every port against one clock at a time
#
# Port delays are zero against the clock at its port, so an arrival is counted
# from the clock edge at the block boundary. A setup or hold figure is then the
# data path less the insertion delay to the capturing register plus the
# register's own check, and the worst register of the port is kept.
set previous ""
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if { $previous != "" } {
    unset_input_delay -clock $previous $data_inputs
    unset_output_delay -clock $previous [all_outputs]
  }
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set previous $clock_name

  foreach port $data_inputs {
    set port_name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        set path_ends [find_timing_paths -${transition}_from $port -to $clock -path_delay $side \
          -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path_end $path_ends {
          set endpoint [get_full_name [$path_end pin]]
          if { [$path_end is_output_delay] } {
            puts $out "combinational $port_name $endpoint $clock_name $transition $side [ns [$path_end data_arrival_time]]"
            continue
          }
          set arrival [$path_end data_arrival_time]
          set insertion [$path_end target_clk_delay]
          set check [$path_end margin]
          if { $side == "max" } {
            set value [expr { $arrival - $insertion + $check }]
            set type setup_[capture_edge $path_end]
          } else {
            set value [expr { $insertion - $arrival + $check }]
            set type hold_[capture_edge $path_end]
          }
          set kind [expr { [$path_end is_path_delay] ? "path_delay" : "check" }]
          puts $out "$type $port_name $clock_name $transition [ns $value] $endpoint $kind"
        }
      }
    }
  }

  # Clock to output, launched by either edge of the clock
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach launch {rise fall} {
      foreach transition {rise fall} {
        foreach side {max min} {
          set path_ends [find_timing_paths -${launch}_from $clock -${transition}_to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
          if { $path_ends == {} } {
            untimed_arrival $out $port_name $clock $launch $transition $side
          }
          foreach path_end $path_ends {
            set start_pin [get_property $path_end startpoint]
            set startpoint [get_full_name $start_pin]
            if { [sta::Pin_is_top_level_port $start_pin] } {
              puts $out "combinational $startpoint $port_name $clock_name $transition $side [ns [$path_end data_arrival_time]]"
              continue
            }
            set type [dict get {rise rising_edge fall falling_edge} $launch]
            set edge_time [lindex [$clock waveform] [expr { $launch == "rise" ? 0 : 1 }]]
            set delay [expr { [$path_end data_arrival_time] - $edge_time }]
            puts $out "$type $port_name $clock_name $transition $side [ns $delay] $startpoint"
          }
        }
      }
    }
  }
}

puts $out "end"
close $out
file rename -force $::env(OUT).partial $::env(OUT)
puts "Wrote $::env(OUT)."
