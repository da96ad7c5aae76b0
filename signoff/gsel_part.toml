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

# Partition port budgets, from the top's budgets and the clock trunk. They count from the
# partition's own clk pin, which the trunk delays by up to 1.1 ns after the die's clk port.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [-1.1, 2.6]
against = "pin"

[[timing.port]]
name = ["trig", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.4]
against = "pin"

[[timing.port]]
name = ["cfg_rdata*", "lane*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.4]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
