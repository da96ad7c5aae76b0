# Rognac-GSEL partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 17,500 cells; ceiling twice that
cells = 35000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# static drop: 2% per rail over both levels, 1% each
[limits]
ir_drop_pct = 1.0

# signals on Metal1 to Metal5; the partition grid ends on TopMetal1, the top adds TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# long-life grade: data transition limit
[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# trigger at the partition's port to its first corrected sample
[[goal]]
figure = "bench_latency_cycles"
max = 9

# outline at RTL freeze: 1,031.04 x 1,300.32 um, utilization 52%
[[goal]]
figure = "die_area_um2"
max = 1340700
