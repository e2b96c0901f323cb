# wfq_sched.limits.toml - specification limits of the WF2Q+ scheduler

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the planned 75,000 instances
cells = 150000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_256x32 = 0.8 }

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.900
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.000
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.000
uncertainty_ns = [0.008, 0.300]

# West, queue manager
[[timing.port]]
name      = "qm_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# East, MAC transmit credits
[[timing.port]]
name     = "mac_*"
modes    = ["func"]
input_ns = [0.0, 0.450]

# South, register ring
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 2.250]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.250]

# Throughput: one grant and one enqueue every three cycles
[[goal]]
figure = "bench_grants_per_kcycle"
min    = 333

[[goal]]
figure = "bench_enqueues_per_kcycle"
min    = 333

# Outline frozen at RTL freeze: die 207.738 x 160.920 um at 1.3:1, 61% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 33429.2

# Throughput with deep flows and new flows arriving together
[[goal]]
figure = "bench_deep_grants_per_kcycle"
min    = 333

[[goal]]
figure = "bench_deep_enqueues_per_kcycle"
min    = 333

# Throughput with equal weights, one frame per flow, every weight reciprocal at 64
[[goal]]
figure = "bench_equal_weight_grants_per_kcycle"
min    = 333

[[goal]]
figure = "bench_equal_weight_enqueues_per_kcycle"
min    = 333
