# Every pin back where the released block has it
#
# The io placement stage places the pins for the new netlist, and the SoC
# floorplan holds the places of release 1.2. place_pins cannot be skipped in
# the place stage, and run on pins already placed with an ordered group it
# stopped on an assertion, so the pins are moved here, ahead of the global
# placement that the rest of the flow builds on.
source $::env(PINS_TCL)
