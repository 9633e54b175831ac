include = ["signoff/porrima_svs.limits.toml", "signoff/porrima_svs_block.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/porrima_svs/eco/1_2_yosys.v"
odb = "build/flow/results/sky130hd/porrima_svs/eco/6_final.odb"
gds = "build/flow/results/sky130hd/porrima_svs/eco/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/porrima_svs/base/5_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the grade rule as an ECO on release 1.1's routed block, whose outline and pins the SoC floorplan already holds"

# Goals of the grade ECO, set from the patch
#
# The gate-level change is 44 new cells: an xnor2 for each of the 32 limit
# bits and two and4 for each limit, then two a221o, a nand2 and an and2 in
# front of the two grade registers. The repair that follows holds every cell
# of the base block, and the new paths have over 5 ns of setup slack, so it
# should add none.
[[goal]]
figure = "cells_added"
max = 44

# Nothing of the base block is removed, resized or moved.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch adds 44 nets and changes the pins of 51: the 16 amin and perr bits,
# the 32 limit bits, rec_m_matched and the two grade registers' old D nets.
# The detailed router also moves neighbouring wires aside to clear its
# markers, 22 nets in a trial on release 1.1's database, so 35 more are
# allowed.
[[goal]]
figure = "nets_rerouted"
max = 130

# Each limit back to a strict comparison, as release 1.1 had it
[[fault]]
patch = "eco/faults/amp_bad_strict.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/amp_marg_strict.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/pes_marg_strict.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/pes_bad_strict.patch"
fails = "bench"
