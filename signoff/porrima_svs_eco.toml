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
