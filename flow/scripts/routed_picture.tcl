# Picture of the routed block for the run records: env ODB, PICTURE, WIDTH in pixels

read_db $::env(ODB)
set die [[ord::get_db_block] getDieArea]
set resolution [expr { double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $::env(WIDTH) }]

# Signal and clock routing over the cells; supplies and fill left out
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Shape Types/*} visible true
  save_image -resolution $resolution $::env(PICTURE)
  gui::hide
" false
if { ![file exists $::env(PICTURE)] } {
  utl::error FLW 1120 "No picture written to $::env(PICTURE)."
}
