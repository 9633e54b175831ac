# The router's checker on the guard strips of grade_guard.py
#
# grade_guard.py keeps each strip clear of the wire and via shapes that it reads
# from the database, but it does not read every shape that the router drew (the
# router's patch rectangles, for one). An existing wire that breaks a rule
# against a strip would be flagged in the route's first check and torn up, so
# every strip within 1 um of a checker marker that names a strip is taken
# away. Markers between existing nets alone are left to eco_route.tcl, as
# before.

foreach name {GUARD_ODB GUARD_OUT GUARD_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 1250 "grade_guard_check.tcl needs $name."
  }
}
if { [info exists ::env(NUM_CORES)] } {
  set_thread_count $::env(NUM_CORES)
}
read_db $::env(GUARD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc guard_strips { block } {
  set strips {}
  foreach obstruction [$block getObstructions] {
    if { [odb::dbBoolProperty_find $obstruction grade_guard] eq "NULL" } {
      utl::error FLW 1251 "An obstruction without the grade_guard property is in the database."
    }
    lappend strips $obstruction
  }
  return $strips
}

set laid [llength [guard_strips $block]]
if { $laid == 0 } {
  utl::error FLW 1252 "No guard strip is in $::env(GUARD_ODB)."
}
# The router's checker reads the database once in a session, so each round of
# check and removal is a session of its own; flow/Makefile runs them until a
# round takes nothing away.
set report $::env(GUARD_REPORT).markers
drt::check_drc -output_file $report
set handle [open $report]
set text [read $handle]
close $handle
set boxes {}
set other 0
# One pattern for the record, and a second for its fields: with the fields
# captured in the first, Tcl's regexp matched only some of the records.
foreach record [regexp -all -inline \
    {srcs:[^\n]*\n\s*bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+} $text] {
  if { ![regexp {srcs:(.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} $record \
      match srcs x1 y1 x2 y2 layer] } {
    utl::error FLW 1257 "Unparsed checker marker: $record"
  }
  if { [string first "obstruction:" $srcs] >= 0 } {
    lappend boxes [list $layer [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
      [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  } else {
    incr other
  }
}
set markers [regexp -all -line {^\s*violation type:} $text]
if { $markers != [llength $boxes] + $other } {
  utl::error FLW 1253 "Read [expr { [llength $boxes] + $other }] of $markers checker markers in $report."
}

# Strips on the marker's layer within 1 um of it
set reach $dbu
set removed 0
foreach obstruction [guard_strips $block] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  foreach marker $boxes {
    lassign $marker mlayer mx1 my1 mx2 my2
    if { $mlayer eq $layer && [$box xMin] <= $mx2 + $reach && [$box xMax] >= $mx1 - $reach \
        && [$box yMin] <= $my2 + $reach && [$box yMax] >= $my1 - $reach } {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
set kept [llength [guard_strips $block]]
set handle [open $::env(GUARD_REPORT) w]
puts $handle "strips: $laid, markers naming a strip: [llength $boxes], strips taken away: $removed, kept: $kept"
puts $handle "markers naming no strip: $other"
close $handle
utl::info FLW 1254 "Guard check: $laid strips, [llength $boxes] markers name a strip, $other do not; $removed strips taken away, $kept kept."
write_db $::env(GUARD_OUT)
