# mayenne-crf: targets of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; ceiling twice that
cells = 64000

# 2% static drop at 1.25 times full-load power is 1.6% at the workload's own power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 117.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# fabric clock, 62.5 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# hit link
[[timing.port]]
name = "hit_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# ROI link
[[timing.port]]
name = "roi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

# cluster output
[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# AHB-Lite, 8 ns of the fabric period
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# hit link: at most one stall per label merge in the full-rate workload
[[goal]]
figure = "hit_stalls_over_merges"
value = "bench_hit_stall_cycles - bench_label_merges"
max = 0

# classifier: one result every 144/LANES cycles
[[goal]]
figure = "class_lane_cycles"
value = "bench_class_interval_cycles * bench_mac_lanes"
max = 144

[[goal]]
figure = "bench_mac_lanes"
min = 8
max = 16

# sustained workload
[[goal]]
figure = "bench_workload_hits"
min = 20000

# outline fixed at RTL freeze: 3048 x 2880.36 um bounding box, 53% utilization over the L-shaped core
[[goal]]
figure = "die_area_um2"
min = 8770000
max = 8790000
