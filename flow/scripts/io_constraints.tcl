# Pins by edge: samples west, host streams north, scan and resets south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr { double([[$block getCoreArea] yMin]) / $dbu }]

# Samples and write inhibit face the front logic, low on the west edge
set west_top [expr { $core_y + $::env(WEST_REGION_TOP) }]
set sample_pins {}
for { set bit 0 } { $bit < 48 } { incr bit } {
  lappend sample_pins "smp_data\[$bit\]"
}
set_io_pin_constraint -region left:0-$west_top -group -order -pin_names [concat $sample_pins smp_valid]
set_io_pin_constraint -region left:0-$west_top -pin_names wr_inhibit

set_io_pin_constraint -region top:* -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tlast}
set_io_pin_constraint -region top:* -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast}

# The clock pins are placed with the macros, beside the clock mux
set_io_pin_constraint -region bottom:* \
  -pin_names {rst_core_n rst_fab_n test_mode scan_en scan_in[*] scan_out[*]}
