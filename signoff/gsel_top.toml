include = "signoff/gsel_top.common.toml"
design = "designs/gsel_top.json"
# DRC and LVS of the whole die take over an hour
patience = 3

[files]
synth = "build/flow/gsel_top/results/1_2_yosys.v"
odb = "build/flow/gsel_top/results/6_final.odb"
gds = "build/flow/gsel_top/results/6_final.gds"
