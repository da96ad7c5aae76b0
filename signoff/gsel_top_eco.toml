include = "signoff/gsel_top.common.toml"
design = "designs/gsel_top_eco.json"
# DRC and LVS of the whole die take over an hour
patience = 3

# The ECO's synthesis is the patched RTL's, and its layout the released top's routed
# database with the patch copied in.
[files]
synth = "build/flow/gsel_top_eco/results/1_2_yosys.v"
odb = "build/flow/gsel_top_eco/results/6_final.odb"
gds = "build/flow/gsel_top_eco/results/6_final.gds"

[frozen]
start = "build/flow/gsel_top/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regfile.parity_seen$_DFFE_PN0P_",
  "u_regfile.place4040", "u_regfile.place4043", "u_regfile.place4066", "u_regfile.place4081",
  "u_regfile.place4084", "u_regfile.place4093", "u_regfile.place4451", "u_regfile.place4757",
  "u_regfile._485_", "u_regfile._489_", "u_regfile._490_", "u_regfile._491_", "u_regfile._492_",
  "u_regfile._498_", "u_regfile._501_", "u_regfile._784_", "u_regfile._785_", "u_regfile._786_",
  "u_regfile._787_", "u_regfile._789_", "u_regfile._839_", "u_regfile._840_", "u_regfile._841_",
  "u_regfile._842_", "u_regfile._843_", "u_regfile._844_", "u_regfile._846_",
]
reason = "The new PARITY_SEEN flop is a new sink of the clk tree. The 27 gates and placement buffers of the old read data cones of bits 0, 1 and 4 carry no load once the patched cones drive those registers, and the ECO removes them as dead logic."

# The patch's cone from the patched synthesis is 29 gates and one flop. Up to 4 repair
# buffers and 5 antenna diodes are allowed on top, so 39 cells in all.
[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "cells_moved"
max = 0

# The patch touches 68 nets. The router also moves wires of 28 neighbours, which are then
# routed again, and shifts some others (117 nets in all in trial e1, 116 in release run s9).
[[goal]]
figure = "nets_rerouted"
max = 150
