include = "signoff/porrima_svs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/porrima_svs/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/porrima_svs/base/6_final.odb"
gds = "build/flow/results/sky130hd/porrima_svs/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
