include = ["signoff/porrima_svs.limits.toml", "signoff/porrima_svs_block.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/porrima_svs/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/porrima_svs/base/6_final.odb"
gds = "build/flow/results/sky130hd/porrima_svs/base/6_final.gds"
