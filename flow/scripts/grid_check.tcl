# Supply checks: every supply pin on its net, and each net one connected grid

proc check_supplies { floorplanning } {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $loose] > 0 } {
    utl::error FLW 940 "[llength $loose] supply pins on no net, first [lrange $loose 0 4]."
  }

  foreach net {VDD VSS} {
    # Until the cells are legalized their rails miss the grid, so only the
    # grid's own shapes and the macros are checked then.
    set options {}
    if { $floorplanning } {
      lappend options -floorplanning
    }
    set report $::env(REPORTS_DIR)/grid_$net.rpt
    file delete -force $report
    check_power_grid -net $net -error_file $report {*}$options
    if { [file exists $report] && [file size $report] > 0 } {
      utl::error FLW 941 "Grid of $net has unconnected parts, see $report."
    }
  }
}

check_supplies [expr { ![info exists ::cells_legalized] }]
