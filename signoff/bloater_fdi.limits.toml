# Bloater-FDI: the specification's limits for the block

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the estimate of 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: 84 MHz at base, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_cell"
modes = ["func"]
period_ns = 11.904
uncertainty_ns = [0.05, 0.357]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# cell input from the equalizer: 40% of the period
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# pipe outputs to the time deinterleaver: 45% of the period
[[timing.port]]
name = "pipe*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

# register ring: 50% of the ring period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one cell in and one cell out every two cycles on the sustained workload
[[goal]]
figure = "bench_in_cycles_per_cell"
max = 2.0

[[goal]]
figure = "bench_out_cycles_per_cell"
max = 2.0

# outline fixed at RTL freeze from 52% starting utilization: die 5,987.04 x 1,515.78 um
[[goal]]
figure = "die_area_um2"
max = 9075036
