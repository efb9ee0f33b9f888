# dict_lane: one encoder lane, hardened eight times in the cluster
kind = "block"
kit = "asap7"

# Planned cells: the estimate of 25,000 corrected to the first synthesis at
# the smallest sort network (45,201 at NET_WIDTH 2), rounded up
cells = 50000

# Core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

# Ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# Scan shift clock, reaching the lane on its clk and ring_clk ports
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Lane share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Full stripe of 4,096 rows with 256 distinct strings
[[goal]]
figure = "bench_stripe_cycles"
max = 10500

# Outline at 53% utilization: cells, taps and macros at RTL freeze over the
# core of a 3:2 outline of 154.656 x 231.930 um, within 1%
[[goal]]
figure = "die_area_um2"
min = 35510
max = 36230
