include = "signoff/gsel_part.limits.toml"
design = "designs/gsel_part.json"

[files]
synth = "build/flow/gsel_part/results/1_2_yosys.v"
odb = "build/flow/gsel_part/results/6_final.odb"
gds = "build/flow/gsel_part/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gsel_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsel_part_shift.sdc"]
