# Pins are placed from flow/frozen_pins.tcl once the first global placement is
# done (post_place_skip_io.tcl). ORFS skips its io placement stage when a
# footprint script is set, and skips the first global placement when every pin
# is already placed, so this script places nothing.
