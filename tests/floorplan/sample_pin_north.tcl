# expect: pin_sides
# smp_valid moved from the west edge to the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name smp_valid -layer met2 -pin_size {0.28 2.0} -force_to_die_boundary \
  -location [list 400.19 [expr { double([$die yMax]) / $dbu }]]
