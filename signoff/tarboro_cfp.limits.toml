# Tarboro-CFP: the specification's limits for the flat block

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# APB clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# beamformer stream
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 3.75]

# result port
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# clock drivers
[[timing.port]]
name = ["clk", "apb_clk"]
driver = "sg13g2_buf_8"

# other drivers and every output load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput of each lane, 60 Msamples/s
[[goal]]
figure = "bench_lane_msamples_per_s"
min = 60

# outline fixed at RTL freeze: die 2729.76 x 1719.90 um
[[goal]]
figure = "die_area_um2"
max = 4694915

# power at the sustained workload, typical corner, from release 1.1 on
[[goal]]
figure = "power_mw"
max = 90
