# Hand-off views of the routed block, one view per session

set script_dir [file dirname [file normalize [info script]]]

proc need { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      utl::error FLW 1201 "views.tcl needs $name."
    }
  }
}

proc need_files { paths } {
  foreach path $paths {
    if { ![file readable $path] } {
      utl::error FLW 1202 "views.tcl cannot read $path."
    }
  }
}

# Lines of a written view that match a pattern
proc count_lines { path pattern } {
  if { [catch { exec grep -c -E $pattern $path } count] } {
    return 0
  }
  return $count
}

# Each view is written under a temporary name and renamed once it has been
# checked, so a failed session never leaves a file that make takes as done.
proc publish { partial path } {
  file rename -force $partial $path
  utl::info FLW 1200 "Wrote $path."
}

need {ODB VIEW VIEW_DIR}
need_files $::env(ODB)
set view $::env(VIEW)
if { $view ni {lef verilog spef lib} } {
  utl::error FLW 1203 "VIEW must be lef, verilog, spef or lib, not $view."
}
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
if { [info exists ::env(NUM_CORES)] } {
  set_thread_count $::env(NUM_CORES)
}

# Corner libraries ahead of the database, and only this corner's
if { $view == "lib" } {
  need {MODE SDC CORNER LIBS PARASITICS}
  need_files [concat $::env(SDC) $::env(LIBS)]
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]

# LEF abstract
if { $view == "lef" } {
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $supply ? $layer != "met5" : $layer ni {met1 met2 met3 met4} } {
          utl::warn FLW 1204 "Pin [$bterm getName] is on $layer."
          incr misplaced
        }
      }
    }
  }
  if { $misplaced > 0 } {
    utl::error FLW 1205 "$misplaced pin shapes are off their layers (signals met1 to met4, supplies met5)."
  }

  # Obstructions as drawn, so that the pins at the edges stay reachable
  need CELL_LEFS
  need_files $::env(CELL_LEFS)
  set path $view_dir/$design.lef
  write_abstract_lef $path.partial
  set lef_path $path.partial
  source $script_dir/lef_pins.tcl

  set pins [count_lines $path.partial {^ *PIN }]
  if { $pins != [llength [$block getBTerms]] } {
    utl::error FLW 1206 "The LEF has $pins pins, the database [llength [$block getBTerms]]."
  }
  set signals [expr { $pins - [llength [dict keys $supply_ports]] }]
  set gates [count_lines $path.partial {^ *ANTENNAGATEAREA }]
  set diffusions [count_lines $path.partial {^ *ANTENNADIFFAREA }]
  set supply_shapes [count_lines $path.partial {^ *LAYER met5 ;}]
  if { $gates + $diffusions < $signals || $supply_shapes <= 1 } {
    utl::error FLW 1213 "The LEF has $gates gate and $diffusions diffusion areas for $signals signal pins, and $supply_shapes met5 sections."
  }
  utl::info FLW 1214 "LEF: $signals signal pins, $gates gate and $diffusions diffusion areas, [expr { $supply_shapes - 1 }] supply ports, [llength $obstructions] met5 obstructions."
  publish $path.partial $path
}

# Netlist without fill, decap and tap cells
#
# Antenna diodes stay, because they load their nets and the SPEF names their pins.
if { $view == "verilog" } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical [$master getName]
      }
    }
  }

  set path $view_dir/$design.v
  write_verilog -remove_cells $physical $path.partial
  if { [count_lines $path.partial "^module $design"] != 1 } {
    utl::error FLW 1207 "The netlist has no module $design."
  }
  publish $path.partial $path
}

# SPEF of one corner
if { $view == "spef" } {
  need {CORNER RC_RULES}
  need_files $::env(RC_RULES)

  # OpenRCX skips a net without wires with no more than a warning, and on a
  # database before routing write_spef only prints a note, so every signal net
  # must be routed.
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  if { $unrouted > 0 } {
    utl::error FLW 1208 "$unrouted signal nets have no routing in $::env(ODB)."
  }

  # OpenRCX can leave a capacitance summary (DESIGN.totCap) in the working
  # folder, so it runs in the views folder and the summary is removed.
  cd $view_dir
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RC_RULES)
  file delete $design.totCap

  set path $view_dir/${design}_$::env(CORNER).spef
  write_spef $path.partial
  if { [count_lines $path.partial {^\*D_NET}] == 0 } {
    utl::error FLW 1209 "The SPEF has no nets."
  }
  publish $path.partial $path
}

# Liberty timing model of one mode at one corner
if { $view == "lib" } {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if { $corner ni {slow typ fast} } {
    utl::error FLW 1210 "CORNER must be slow, typ or fast, not $corner."
  }

  # PARASITICS is the corner's SPEF, or "placement" for early views from a
  # database before routing, estimated from the corner's extraction rules
  set estimate [expr { $::env(PARASITICS) == "placement" }]
  if { !$estimate } {
    need_files $::env(PARASITICS)
    read_spef $::env(PARASITICS)
  }

  # Mode constraints without the driving cell and the output load
  #
  # write_timing_model would add the SDC's buf_4 on every input to each arc,
  # and the SoC puts its own driver in front. set_input_transition does not
  # replace a driving cell in OpenSTA, so the command is skipped while the SDC
  # is read. The SDC's 0.020 pF on the outputs is skipped too, because the
  # output tables would otherwise count it under the SoC's own load (0.21 ns
  # too slow at the slow corner). Both must be left out before the SDC's
  # at_mean_arrival times the design.
  source $script_dir/strict_sdc.tcl
  foreach command {set_driving_cell set_load} {
    rename ::$command ::${command}_kept
    proc ::$command { args } {}
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::${command}_kept ::$command
  }

  # Inputs get about the edge that buf_4 gave them at closure (0.04 to 0.30 ns
  # slow, 0.02 to 0.16 ns typical, 0.02 to 0.11 ns fast). The model's setup,
  # hold and latency are scalars taken at this edge.
  set_input_transition [dict get {slow 0.10 typ 0.06 fast 0.04} $corner] [all_inputs]
  set_propagated_clock [all_clocks]

  if { $estimate } {
    need RC_RULES
    need_files $::env(RC_RULES)
    # Without CORNERS, layer_rc.tcl applies the rules named in RC_RULES_SLOW
    unset -nocomplain ::env(CORNERS)
    set ::env(RC_RULES_SLOW) $::env(RC_RULES)
    source $script_dir/layer_rc.tcl
    estimate_parasitics -placement
  }

  set path $view_dir/${design}_${mode}_${corner}.lib
  write_timing_model -library_name ${design}_${mode}_${corner} $path.partial
  set checks [count_lines $path.partial {timing_type : (setup|hold)_rising}]
  set outputs [count_lines $path.partial {timing_type : rising_edge}]
  if { $checks == 0 || $outputs == 0 } {
    utl::error FLW 1211 "The $mode $corner model has $checks input checks and $outputs output arcs."
  }
  publish $path.partial $path

  # The port budgets refer to the mean register arrival of each clock
  foreach clock [all_clocks] {
    set name [get_name $clock]
    utl::info FLW 1212 [format "%s %s %s: mean register arrival %.3f ns" $mode $corner $name \
      [mean_clock_arrival $name]]
  }
}
