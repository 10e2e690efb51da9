kind = "block"
kit = "asap7"

# planned size ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 5.0

# core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# stream ports, neighbour abuts
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# sustained workload
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 0.75

# outline frozen at RTL freeze, 46% utilization
[[goal]]
figure = "die_area_um2"
max = 38477
