include = "signoff/gsel_top.limits.toml"
design = "designs/gsel_top.json"
# DRC and LVS of the whole die take over an hour
patience = 3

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

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after floorplan and the top's chains 16 to 19 are stitched after global placement, so the synthesized netlist has neither. The RTL ties scan_out[19:16] low."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.capture", "u_clk_reset_sync.stable"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the top's two-flop reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "The raw rst_n enters each partition, which releases it through its own reset synchronizer. The partition's own crossing check covers that synchronizer."

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.capture", "u_ctl_reset_sync.stable"]
modes = ["func"]
reason = "ctl_rst_n is asserted asynchronously and released through the ctl_clk reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "In shift test_mode bypasses both reset synchronizers and the pins drive every reset directly. The tester holds both resets high through shift and capture."

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regfile.ack_flag", "u_reg_port.ctl_ready", "u_regfile.clk_ready"]
reason = "The request and acknowledge levels of the four-phase handshake, and each side's view of the other side's reset, cross through two-flop synchronizers (gsel_sync)."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to = ["u_regfile.cfg_write", "u_regfile.access_addr", "u_regfile.cfg_wdata"]
reason = "The holding flops load only while no handshake is open, so they are stable before the request rises. The clk side loads them only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "Read data are held from before the acknowledge flag rises until the request falls. The ctl_clk side loads them only on the synchronized acknowledge."

# The block is fed from the chip's grid at the ends of its TopMetal2 straps, on the west
# edge and, south of the notch, on the east edge. The notch holds the chip's bias and
# reference, so no supply enters there.
[power]
sources.VDD = [
  ["TopMetal2", 11.08, 10], ["TopMetal2", 4272.92, 10], ["TopMetal2", 11.08, 58.96], ["TopMetal2", 4272.92, 58.96],
  ["TopMetal2", 11.08, 134.56], ["TopMetal2", 4272.92, 134.56], ["TopMetal2", 11.08, 210.16], ["TopMetal2", 4272.92, 210.16],
  ["TopMetal2", 11.08, 285.76], ["TopMetal2", 4272.92, 285.76], ["TopMetal2", 11.08, 361.36], ["TopMetal2", 4272.92, 361.36],
  ["TopMetal2", 11.08, 436.96], ["TopMetal2", 4272.92, 436.96], ["TopMetal2", 11.08, 512.56], ["TopMetal2", 4272.92, 512.56],
  ["TopMetal2", 11.08, 588.16], ["TopMetal2", 4272.92, 588.16], ["TopMetal2", 11.08, 663.76], ["TopMetal2", 4272.92, 663.76],
  ["TopMetal2", 11.08, 739.36], ["TopMetal2", 4272.92, 739.36], ["TopMetal2", 11.08, 814.96], ["TopMetal2", 4272.92, 814.96],
  ["TopMetal2", 11.08, 890.56], ["TopMetal2", 4272.92, 890.56], ["TopMetal2", 11.08, 966.16], ["TopMetal2", 4272.92, 966.16],
  ["TopMetal2", 11.08, 1041.76], ["TopMetal2", 4272.92, 1041.76], ["TopMetal2", 11.08, 1117.36], ["TopMetal2", 4272.92, 1117.36],
  ["TopMetal2", 11.08, 1192.96], ["TopMetal2", 4272.92, 1192.96], ["TopMetal2", 11.08, 1268.56], ["TopMetal2", 4272.92, 1268.56],
  ["TopMetal2", 11.08, 1344.16], ["TopMetal2", 4272.92, 1344.16], ["TopMetal2", 11.08, 1419.76], ["TopMetal2", 4272.92, 1419.76],
  ["TopMetal2", 11.08, 1495.36], ["TopMetal2", 11.08, 1570.96], ["TopMetal2", 11.08, 1646.56], ["TopMetal2", 11.08, 1722.16],
  ["TopMetal2", 11.08, 1797.76], ["TopMetal2", 11.08, 1873.36], ["TopMetal2", 11.08, 1948.96], ["TopMetal2", 11.08, 2024.56],
  ["TopMetal2", 11.08, 2100.16],
]
sources.VSS = [
  ["TopMetal2", 11.08, 14], ["TopMetal2", 4272.92, 14], ["TopMetal2", 11.08, 21.16], ["TopMetal2", 4272.92, 21.16],
  ["TopMetal2", 11.08, 96.76], ["TopMetal2", 4272.92, 96.76], ["TopMetal2", 11.08, 172.36], ["TopMetal2", 4272.92, 172.36],
  ["TopMetal2", 11.08, 247.96], ["TopMetal2", 4272.92, 247.96], ["TopMetal2", 11.08, 323.56], ["TopMetal2", 4272.92, 323.56],
  ["TopMetal2", 11.08, 399.16], ["TopMetal2", 4272.92, 399.16], ["TopMetal2", 11.08, 474.76], ["TopMetal2", 4272.92, 474.76],
  ["TopMetal2", 11.08, 550.36], ["TopMetal2", 4272.92, 550.36], ["TopMetal2", 11.08, 625.96], ["TopMetal2", 4272.92, 625.96],
  ["TopMetal2", 11.08, 701.56], ["TopMetal2", 4272.92, 701.56], ["TopMetal2", 11.08, 777.16], ["TopMetal2", 4272.92, 777.16],
  ["TopMetal2", 11.08, 852.76], ["TopMetal2", 4272.92, 852.76], ["TopMetal2", 11.08, 928.36], ["TopMetal2", 4272.92, 928.36],
  ["TopMetal2", 11.08, 1003.96], ["TopMetal2", 4272.92, 1003.96], ["TopMetal2", 11.08, 1079.56], ["TopMetal2", 4272.92, 1079.56],
  ["TopMetal2", 11.08, 1155.16], ["TopMetal2", 4272.92, 1155.16], ["TopMetal2", 11.08, 1230.76], ["TopMetal2", 4272.92, 1230.76],
  ["TopMetal2", 11.08, 1306.36], ["TopMetal2", 4272.92, 1306.36], ["TopMetal2", 11.08, 1381.96], ["TopMetal2", 4272.92, 1381.96],
  ["TopMetal2", 11.08, 1457.56], ["TopMetal2", 11.08, 1533.16], ["TopMetal2", 11.08, 1608.76], ["TopMetal2", 11.08, 1684.36],
  ["TopMetal2", 11.08, 1759.96], ["TopMetal2", 11.08, 1835.56], ["TopMetal2", 11.08, 1911.16], ["TopMetal2", 11.08, 1986.76],
  ["TopMetal2", 11.08, 2062.36],
]
