# dict_cluster: spine and eight dict_lane partitions
kind = "block"
kit = "asap7"

# Planned cells of the top's own logic: the estimate of 15,000 corrected to
# the first placed spine (26,413), rounded up
cells = 30000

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

# Scan shift clock, asynchronous to the core
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Strings in and results out, with their credits
[[timing.port]]
name = ["str_in_*", "res_out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Page bus, north edge
[[timing.port]]
name = ["page_in*"]
modes = ["func"]
input_ns = [0.0, 0.520]

# Page bus, south edge
[[timing.port]]
name = ["page_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Register ring, against ring_clk
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Every port during scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads outside the cluster
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# The top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full stripe of 4,096 rows with 256 distinct strings, per lane
[[goal]]
figure = "bench_stripe_cycles"
max = 10500

# Outline from eight lanes at 53%, the spine and channels of at most 12 um:
# 371.592 x 966.330 um, with 1% for the spine's routing
[[goal]]
figure = "die_area_um2"
max = 362700
