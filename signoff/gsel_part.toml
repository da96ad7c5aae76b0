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

# Partition port budgets. The ADC inputs take the top's budget from the mean register
# arrival, as at the top. The scan ports, which the top joins straight to die ports, count
# from the mean arrival too, with 2.4 ns added in func for the run across the die. The
# others come from the top's budgets and the clock trunk and count from the partition's
# own clk pin.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
against = "mean"

[[timing.port]]
name = ["trig", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
against = "pin"

[[timing.port]]
name = ["cfg_rdata*", "lane*"]
modes = ["func"]
output_ns = [0.0, 4.4]
against = "pin"

[[timing.port]]
name = ["adc_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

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

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after floorplan and stitched into chains after global placement, so the synthesized netlist has neither. The RTL ties scan_out low."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.capture", "u_reset_sync.stable"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer, which test_mode = 0 keeps in the path."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift test_mode bypasses the reset synchronizer and the pin drives every reset directly. The tester holds rst_n high through shift and capture."

# The random run keeps ADC data and triggers flowing in both lanes. The supply pins are
# fed only where the top's TopMetal2 straps of the same net cross them, so the sources
# are those crossings in partition coordinates, one TopMetal1 strap a line.
[power]
workload = "test=random,seed=1"
sources.VDD = [
  ["TopMetal1", 56.2, 38.96], ["TopMetal1", 56.2, 114.56], ["TopMetal1", 56.2, 190.16], ["TopMetal1", 56.2, 265.76], ["TopMetal1", 56.2, 341.36], ["TopMetal1", 56.2, 416.96], ["TopMetal1", 56.2, 492.56], ["TopMetal1", 56.2, 568.16], ["TopMetal1", 56.2, 643.76], ["TopMetal1", 56.2, 719.36], ["TopMetal1", 56.2, 794.96], ["TopMetal1", 56.2, 870.56], ["TopMetal1", 56.2, 946.16], ["TopMetal1", 56.2, 1021.76], ["TopMetal1", 56.2, 1097.36], ["TopMetal1", 56.2, 1172.96], ["TopMetal1", 56.2, 1248.56],
  ["TopMetal1", 131.8, 38.96], ["TopMetal1", 131.8, 114.56], ["TopMetal1", 131.8, 190.16], ["TopMetal1", 131.8, 265.76], ["TopMetal1", 131.8, 341.36], ["TopMetal1", 131.8, 416.96], ["TopMetal1", 131.8, 492.56], ["TopMetal1", 131.8, 568.16], ["TopMetal1", 131.8, 643.76], ["TopMetal1", 131.8, 719.36], ["TopMetal1", 131.8, 794.96], ["TopMetal1", 131.8, 870.56], ["TopMetal1", 131.8, 946.16], ["TopMetal1", 131.8, 1021.76], ["TopMetal1", 131.8, 1097.36], ["TopMetal1", 131.8, 1172.96], ["TopMetal1", 131.8, 1248.56],
  ["TopMetal1", 207.4, 38.96], ["TopMetal1", 207.4, 114.56], ["TopMetal1", 207.4, 190.16], ["TopMetal1", 207.4, 265.76], ["TopMetal1", 207.4, 341.36], ["TopMetal1", 207.4, 416.96], ["TopMetal1", 207.4, 492.56], ["TopMetal1", 207.4, 568.16], ["TopMetal1", 207.4, 643.76], ["TopMetal1", 207.4, 719.36], ["TopMetal1", 207.4, 794.96], ["TopMetal1", 207.4, 870.56], ["TopMetal1", 207.4, 946.16], ["TopMetal1", 207.4, 1021.76], ["TopMetal1", 207.4, 1097.36], ["TopMetal1", 207.4, 1172.96], ["TopMetal1", 207.4, 1248.56],
  ["TopMetal1", 283, 38.96], ["TopMetal1", 283, 114.56], ["TopMetal1", 283, 190.16], ["TopMetal1", 283, 265.76], ["TopMetal1", 283, 341.36], ["TopMetal1", 283, 416.96], ["TopMetal1", 283, 492.56], ["TopMetal1", 283, 568.16], ["TopMetal1", 283, 643.76], ["TopMetal1", 283, 719.36], ["TopMetal1", 283, 794.96], ["TopMetal1", 283, 870.56], ["TopMetal1", 283, 946.16], ["TopMetal1", 283, 1021.76], ["TopMetal1", 283, 1097.36], ["TopMetal1", 283, 1172.96], ["TopMetal1", 283, 1248.56],
  ["TopMetal1", 358.6, 38.96], ["TopMetal1", 358.6, 114.56], ["TopMetal1", 358.6, 190.16], ["TopMetal1", 358.6, 265.76], ["TopMetal1", 358.6, 341.36], ["TopMetal1", 358.6, 416.96], ["TopMetal1", 358.6, 492.56], ["TopMetal1", 358.6, 568.16], ["TopMetal1", 358.6, 643.76], ["TopMetal1", 358.6, 719.36], ["TopMetal1", 358.6, 794.96], ["TopMetal1", 358.6, 870.56], ["TopMetal1", 358.6, 946.16], ["TopMetal1", 358.6, 1021.76], ["TopMetal1", 358.6, 1097.36], ["TopMetal1", 358.6, 1172.96], ["TopMetal1", 358.6, 1248.56],
  ["TopMetal1", 434.2, 38.96], ["TopMetal1", 434.2, 114.56], ["TopMetal1", 434.2, 190.16], ["TopMetal1", 434.2, 265.76], ["TopMetal1", 434.2, 341.36], ["TopMetal1", 434.2, 416.96], ["TopMetal1", 434.2, 492.56], ["TopMetal1", 434.2, 568.16], ["TopMetal1", 434.2, 643.76], ["TopMetal1", 434.2, 719.36], ["TopMetal1", 434.2, 794.96], ["TopMetal1", 434.2, 870.56], ["TopMetal1", 434.2, 946.16], ["TopMetal1", 434.2, 1021.76], ["TopMetal1", 434.2, 1097.36], ["TopMetal1", 434.2, 1172.96], ["TopMetal1", 434.2, 1248.56],
  ["TopMetal1", 509.8, 38.96], ["TopMetal1", 509.8, 114.56], ["TopMetal1", 509.8, 190.16], ["TopMetal1", 509.8, 265.76], ["TopMetal1", 509.8, 341.36], ["TopMetal1", 509.8, 416.96], ["TopMetal1", 509.8, 492.56], ["TopMetal1", 509.8, 568.16], ["TopMetal1", 509.8, 643.76], ["TopMetal1", 509.8, 719.36], ["TopMetal1", 509.8, 794.96], ["TopMetal1", 509.8, 870.56], ["TopMetal1", 509.8, 946.16], ["TopMetal1", 509.8, 1021.76], ["TopMetal1", 509.8, 1097.36], ["TopMetal1", 509.8, 1172.96], ["TopMetal1", 509.8, 1248.56],
  ["TopMetal1", 585.4, 38.96], ["TopMetal1", 585.4, 114.56], ["TopMetal1", 585.4, 190.16], ["TopMetal1", 585.4, 265.76], ["TopMetal1", 585.4, 341.36], ["TopMetal1", 585.4, 416.96], ["TopMetal1", 585.4, 492.56], ["TopMetal1", 585.4, 568.16], ["TopMetal1", 585.4, 643.76], ["TopMetal1", 585.4, 719.36], ["TopMetal1", 585.4, 794.96], ["TopMetal1", 585.4, 870.56], ["TopMetal1", 585.4, 946.16], ["TopMetal1", 585.4, 1021.76], ["TopMetal1", 585.4, 1097.36], ["TopMetal1", 585.4, 1172.96], ["TopMetal1", 585.4, 1248.56],
  ["TopMetal1", 661, 38.96], ["TopMetal1", 661, 114.56], ["TopMetal1", 661, 190.16], ["TopMetal1", 661, 265.76], ["TopMetal1", 661, 341.36], ["TopMetal1", 661, 416.96], ["TopMetal1", 661, 492.56], ["TopMetal1", 661, 568.16], ["TopMetal1", 661, 643.76], ["TopMetal1", 661, 719.36], ["TopMetal1", 661, 794.96], ["TopMetal1", 661, 870.56], ["TopMetal1", 661, 946.16], ["TopMetal1", 661, 1021.76], ["TopMetal1", 661, 1097.36], ["TopMetal1", 661, 1172.96], ["TopMetal1", 661, 1248.56],
  ["TopMetal1", 736.6, 38.96], ["TopMetal1", 736.6, 114.56], ["TopMetal1", 736.6, 190.16], ["TopMetal1", 736.6, 265.76], ["TopMetal1", 736.6, 341.36], ["TopMetal1", 736.6, 416.96], ["TopMetal1", 736.6, 492.56], ["TopMetal1", 736.6, 568.16], ["TopMetal1", 736.6, 643.76], ["TopMetal1", 736.6, 719.36], ["TopMetal1", 736.6, 794.96], ["TopMetal1", 736.6, 870.56], ["TopMetal1", 736.6, 946.16], ["TopMetal1", 736.6, 1021.76], ["TopMetal1", 736.6, 1097.36], ["TopMetal1", 736.6, 1172.96], ["TopMetal1", 736.6, 1248.56],
  ["TopMetal1", 812.2, 38.96], ["TopMetal1", 812.2, 114.56], ["TopMetal1", 812.2, 190.16], ["TopMetal1", 812.2, 265.76], ["TopMetal1", 812.2, 341.36], ["TopMetal1", 812.2, 416.96], ["TopMetal1", 812.2, 492.56], ["TopMetal1", 812.2, 568.16], ["TopMetal1", 812.2, 643.76], ["TopMetal1", 812.2, 719.36], ["TopMetal1", 812.2, 794.96], ["TopMetal1", 812.2, 870.56], ["TopMetal1", 812.2, 946.16], ["TopMetal1", 812.2, 1021.76], ["TopMetal1", 812.2, 1097.36], ["TopMetal1", 812.2, 1172.96], ["TopMetal1", 812.2, 1248.56],
  ["TopMetal1", 887.8, 38.96], ["TopMetal1", 887.8, 114.56], ["TopMetal1", 887.8, 190.16], ["TopMetal1", 887.8, 265.76], ["TopMetal1", 887.8, 341.36], ["TopMetal1", 887.8, 416.96], ["TopMetal1", 887.8, 492.56], ["TopMetal1", 887.8, 568.16], ["TopMetal1", 887.8, 643.76], ["TopMetal1", 887.8, 719.36], ["TopMetal1", 887.8, 794.96], ["TopMetal1", 887.8, 870.56], ["TopMetal1", 887.8, 946.16], ["TopMetal1", 887.8, 1021.76], ["TopMetal1", 887.8, 1097.36], ["TopMetal1", 887.8, 1172.96], ["TopMetal1", 887.8, 1248.56],
  ["TopMetal1", 963.4, 38.96], ["TopMetal1", 963.4, 114.56], ["TopMetal1", 963.4, 190.16], ["TopMetal1", 963.4, 265.76], ["TopMetal1", 963.4, 341.36], ["TopMetal1", 963.4, 416.96], ["TopMetal1", 963.4, 492.56], ["TopMetal1", 963.4, 568.16], ["TopMetal1", 963.4, 643.76], ["TopMetal1", 963.4, 719.36], ["TopMetal1", 963.4, 794.96], ["TopMetal1", 963.4, 870.56], ["TopMetal1", 963.4, 946.16], ["TopMetal1", 963.4, 1021.76], ["TopMetal1", 963.4, 1097.36], ["TopMetal1", 963.4, 1172.96], ["TopMetal1", 963.4, 1248.56],
]
sources.VSS = [
  ["TopMetal1", 18.4, 76.76], ["TopMetal1", 18.4, 152.36], ["TopMetal1", 18.4, 227.96], ["TopMetal1", 18.4, 303.56], ["TopMetal1", 18.4, 379.16], ["TopMetal1", 18.4, 454.76], ["TopMetal1", 18.4, 530.36], ["TopMetal1", 18.4, 605.96], ["TopMetal1", 18.4, 681.56], ["TopMetal1", 18.4, 757.16], ["TopMetal1", 18.4, 832.76], ["TopMetal1", 18.4, 908.36], ["TopMetal1", 18.4, 983.96], ["TopMetal1", 18.4, 1059.56], ["TopMetal1", 18.4, 1135.16], ["TopMetal1", 18.4, 1210.76], ["TopMetal1", 18.4, 1286.36],
  ["TopMetal1", 94, 76.76], ["TopMetal1", 94, 152.36], ["TopMetal1", 94, 227.96], ["TopMetal1", 94, 303.56], ["TopMetal1", 94, 379.16], ["TopMetal1", 94, 454.76], ["TopMetal1", 94, 530.36], ["TopMetal1", 94, 605.96], ["TopMetal1", 94, 681.56], ["TopMetal1", 94, 757.16], ["TopMetal1", 94, 832.76], ["TopMetal1", 94, 908.36], ["TopMetal1", 94, 983.96], ["TopMetal1", 94, 1059.56], ["TopMetal1", 94, 1135.16], ["TopMetal1", 94, 1210.76], ["TopMetal1", 94, 1286.36],
  ["TopMetal1", 169.6, 76.76], ["TopMetal1", 169.6, 152.36], ["TopMetal1", 169.6, 227.96], ["TopMetal1", 169.6, 303.56], ["TopMetal1", 169.6, 379.16], ["TopMetal1", 169.6, 454.76], ["TopMetal1", 169.6, 530.36], ["TopMetal1", 169.6, 605.96], ["TopMetal1", 169.6, 681.56], ["TopMetal1", 169.6, 757.16], ["TopMetal1", 169.6, 832.76], ["TopMetal1", 169.6, 908.36], ["TopMetal1", 169.6, 983.96], ["TopMetal1", 169.6, 1059.56], ["TopMetal1", 169.6, 1135.16], ["TopMetal1", 169.6, 1210.76], ["TopMetal1", 169.6, 1286.36],
  ["TopMetal1", 245.2, 76.76], ["TopMetal1", 245.2, 152.36], ["TopMetal1", 245.2, 227.96], ["TopMetal1", 245.2, 303.56], ["TopMetal1", 245.2, 379.16], ["TopMetal1", 245.2, 454.76], ["TopMetal1", 245.2, 530.36], ["TopMetal1", 245.2, 605.96], ["TopMetal1", 245.2, 681.56], ["TopMetal1", 245.2, 757.16], ["TopMetal1", 245.2, 832.76], ["TopMetal1", 245.2, 908.36], ["TopMetal1", 245.2, 983.96], ["TopMetal1", 245.2, 1059.56], ["TopMetal1", 245.2, 1135.16], ["TopMetal1", 245.2, 1210.76], ["TopMetal1", 245.2, 1286.36],
  ["TopMetal1", 320.8, 76.76], ["TopMetal1", 320.8, 152.36], ["TopMetal1", 320.8, 227.96], ["TopMetal1", 320.8, 303.56], ["TopMetal1", 320.8, 379.16], ["TopMetal1", 320.8, 454.76], ["TopMetal1", 320.8, 530.36], ["TopMetal1", 320.8, 605.96], ["TopMetal1", 320.8, 681.56], ["TopMetal1", 320.8, 757.16], ["TopMetal1", 320.8, 832.76], ["TopMetal1", 320.8, 908.36], ["TopMetal1", 320.8, 983.96], ["TopMetal1", 320.8, 1059.56], ["TopMetal1", 320.8, 1135.16], ["TopMetal1", 320.8, 1210.76], ["TopMetal1", 320.8, 1286.36],
  ["TopMetal1", 396.4, 76.76], ["TopMetal1", 396.4, 152.36], ["TopMetal1", 396.4, 227.96], ["TopMetal1", 396.4, 303.56], ["TopMetal1", 396.4, 379.16], ["TopMetal1", 396.4, 454.76], ["TopMetal1", 396.4, 530.36], ["TopMetal1", 396.4, 605.96], ["TopMetal1", 396.4, 681.56], ["TopMetal1", 396.4, 757.16], ["TopMetal1", 396.4, 832.76], ["TopMetal1", 396.4, 908.36], ["TopMetal1", 396.4, 983.96], ["TopMetal1", 396.4, 1059.56], ["TopMetal1", 396.4, 1135.16], ["TopMetal1", 396.4, 1210.76], ["TopMetal1", 396.4, 1286.36],
  ["TopMetal1", 472, 76.76], ["TopMetal1", 472, 152.36], ["TopMetal1", 472, 227.96], ["TopMetal1", 472, 303.56], ["TopMetal1", 472, 379.16], ["TopMetal1", 472, 454.76], ["TopMetal1", 472, 530.36], ["TopMetal1", 472, 605.96], ["TopMetal1", 472, 681.56], ["TopMetal1", 472, 757.16], ["TopMetal1", 472, 832.76], ["TopMetal1", 472, 908.36], ["TopMetal1", 472, 983.96], ["TopMetal1", 472, 1059.56], ["TopMetal1", 472, 1135.16], ["TopMetal1", 472, 1210.76], ["TopMetal1", 472, 1286.36],
  ["TopMetal1", 547.6, 76.76], ["TopMetal1", 547.6, 152.36], ["TopMetal1", 547.6, 227.96], ["TopMetal1", 547.6, 303.56], ["TopMetal1", 547.6, 379.16], ["TopMetal1", 547.6, 454.76], ["TopMetal1", 547.6, 530.36], ["TopMetal1", 547.6, 605.96], ["TopMetal1", 547.6, 681.56], ["TopMetal1", 547.6, 757.16], ["TopMetal1", 547.6, 832.76], ["TopMetal1", 547.6, 908.36], ["TopMetal1", 547.6, 983.96], ["TopMetal1", 547.6, 1059.56], ["TopMetal1", 547.6, 1135.16], ["TopMetal1", 547.6, 1210.76], ["TopMetal1", 547.6, 1286.36],
  ["TopMetal1", 623.2, 76.76], ["TopMetal1", 623.2, 152.36], ["TopMetal1", 623.2, 227.96], ["TopMetal1", 623.2, 303.56], ["TopMetal1", 623.2, 379.16], ["TopMetal1", 623.2, 454.76], ["TopMetal1", 623.2, 530.36], ["TopMetal1", 623.2, 605.96], ["TopMetal1", 623.2, 681.56], ["TopMetal1", 623.2, 757.16], ["TopMetal1", 623.2, 832.76], ["TopMetal1", 623.2, 908.36], ["TopMetal1", 623.2, 983.96], ["TopMetal1", 623.2, 1059.56], ["TopMetal1", 623.2, 1135.16], ["TopMetal1", 623.2, 1210.76], ["TopMetal1", 623.2, 1286.36],
  ["TopMetal1", 698.8, 76.76], ["TopMetal1", 698.8, 152.36], ["TopMetal1", 698.8, 227.96], ["TopMetal1", 698.8, 303.56], ["TopMetal1", 698.8, 379.16], ["TopMetal1", 698.8, 454.76], ["TopMetal1", 698.8, 530.36], ["TopMetal1", 698.8, 605.96], ["TopMetal1", 698.8, 681.56], ["TopMetal1", 698.8, 757.16], ["TopMetal1", 698.8, 832.76], ["TopMetal1", 698.8, 908.36], ["TopMetal1", 698.8, 983.96], ["TopMetal1", 698.8, 1059.56], ["TopMetal1", 698.8, 1135.16], ["TopMetal1", 698.8, 1210.76], ["TopMetal1", 698.8, 1286.36],
  ["TopMetal1", 774.4, 76.76], ["TopMetal1", 774.4, 152.36], ["TopMetal1", 774.4, 227.96], ["TopMetal1", 774.4, 303.56], ["TopMetal1", 774.4, 379.16], ["TopMetal1", 774.4, 454.76], ["TopMetal1", 774.4, 530.36], ["TopMetal1", 774.4, 605.96], ["TopMetal1", 774.4, 681.56], ["TopMetal1", 774.4, 757.16], ["TopMetal1", 774.4, 832.76], ["TopMetal1", 774.4, 908.36], ["TopMetal1", 774.4, 983.96], ["TopMetal1", 774.4, 1059.56], ["TopMetal1", 774.4, 1135.16], ["TopMetal1", 774.4, 1210.76], ["TopMetal1", 774.4, 1286.36],
  ["TopMetal1", 850, 76.76], ["TopMetal1", 850, 152.36], ["TopMetal1", 850, 227.96], ["TopMetal1", 850, 303.56], ["TopMetal1", 850, 379.16], ["TopMetal1", 850, 454.76], ["TopMetal1", 850, 530.36], ["TopMetal1", 850, 605.96], ["TopMetal1", 850, 681.56], ["TopMetal1", 850, 757.16], ["TopMetal1", 850, 832.76], ["TopMetal1", 850, 908.36], ["TopMetal1", 850, 983.96], ["TopMetal1", 850, 1059.56], ["TopMetal1", 850, 1135.16], ["TopMetal1", 850, 1210.76], ["TopMetal1", 850, 1286.36],
  ["TopMetal1", 925.6, 76.76], ["TopMetal1", 925.6, 152.36], ["TopMetal1", 925.6, 227.96], ["TopMetal1", 925.6, 303.56], ["TopMetal1", 925.6, 379.16], ["TopMetal1", 925.6, 454.76], ["TopMetal1", 925.6, 530.36], ["TopMetal1", 925.6, 605.96], ["TopMetal1", 925.6, 681.56], ["TopMetal1", 925.6, 757.16], ["TopMetal1", 925.6, 832.76], ["TopMetal1", 925.6, 908.36], ["TopMetal1", 925.6, 983.96], ["TopMetal1", 925.6, 1059.56], ["TopMetal1", 925.6, 1135.16], ["TopMetal1", 925.6, 1210.76], ["TopMetal1", 925.6, 1286.36],
  ["TopMetal1", 1001.2, 76.76], ["TopMetal1", 1001.2, 152.36], ["TopMetal1", 1001.2, 227.96], ["TopMetal1", 1001.2, 303.56], ["TopMetal1", 1001.2, 379.16], ["TopMetal1", 1001.2, 454.76], ["TopMetal1", 1001.2, 530.36], ["TopMetal1", 1001.2, 605.96], ["TopMetal1", 1001.2, 681.56], ["TopMetal1", 1001.2, 757.16], ["TopMetal1", 1001.2, 832.76], ["TopMetal1", 1001.2, 908.36], ["TopMetal1", 1001.2, 983.96], ["TopMetal1", 1001.2, 1059.56], ["TopMetal1", 1001.2, 1135.16], ["TopMetal1", 1001.2, 1210.76], ["TopMetal1", 1001.2, 1286.36],
]
