include = "signoff/gsel_top.limits.toml"
design = "designs/gsel_top.json"

[files]
synth = "build/flow/gsel_top/results/1_2_yosys.v"
odb = "build/flow/gsel_top/results/6_final.odb"
gds = "build/flow/gsel_top/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "gsel_part"
lef = "build/flow/gsel_part/views/gsel_part.lef"
gds = "build/flow/gsel_part/results/6_final.gds"
lib = { slow = "build/flow/gsel_part/views/gsel_part_slow.lib", typical = "build/flow/gsel_part/views/gsel_part_typ.lib", fast = "build/flow/gsel_part/views/gsel_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gsel_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsel_top_shift.sdc"]

# Scan ports in functional operation: the chains carry nothing, but the ports stay timed
# with budgets that leave room for the run from the east partitions to the west edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]
