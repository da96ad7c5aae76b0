# Rognac-GSEL top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 11,500 cells at the top; ceiling twice that
cells = 23000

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

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# long-life grade: data transition limit
[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# south edge
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# west edge
[[timing.port]]
name = ["trig"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan shift: a quarter of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained triggers at 500 kHz, workload run
[[goal]]
figure = "bench_event_rate_khz"
min = 500

# outline at RTL freeze: 4,284.16 x 2,142.08 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 9177100
