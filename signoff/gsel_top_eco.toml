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
except = ["u_regfile.parity_seen$_DFFE_PN0P_"]
reason = "The new PARITY_SEEN flop is a new sink of the clk tree. No cell of the release is moved or removed: the gates of the old read data cones of bits 0, 1 and 4 stay in place without a load."

# The patch's cone from the patched synthesis is 29 gates and one flop. Up to 4 buffers,
# for repair or to tap a net that already has 8 loads, and 5 antenna diodes are allowed on
# top, so 39 cells in all.
[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "cells_moved"
max = 0

# The patch touches 66 nets. The router also moves the wires of about 30 neighbours, which
# are then routed again (86 nets in all in trial e5).
[[goal]]
figure = "nets_rerouted"
max = 120
