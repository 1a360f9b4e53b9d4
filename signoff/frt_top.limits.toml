# Paju-FRT top level (frt_top): the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the top's own estimate of about 18,000 cells

[limits]
ir_drop_pct = 1.0                  # share of the 3% per rail; each slice keeps 2.0%

[routing]
top_layer = "M7"                   # the top routes on M1 to M7
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1494                 # 870 MHz base
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 8.0                    # 125 MHz timebase reference
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# I/O budgets are the outside share of the period: 445, 500 and 555 ps at 900 MHz, scaled with the period.
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["verdict_*"]
modes = ["func"]
output_pct = [0.0, 45.0]
load_ff = 10.0

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_pct = [0.0, 49.95]
output_pct = [0.0, 49.95]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: accepted descriptors per cycle, printed as FIGURE descriptors_per_cycle
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 0.99

# longest wait from acceptance to verdict, printed as FIGURE latency_max_cycles
[[goal]]
figure = "bench_latency_max_cycles"
max = 14

# outline frozen with the RTL: eight slices at 54% utilization, channels of at
# most 12 um and the two bands, in an outline of about 5:1
[[goal]]
figure = "die_area_um2"
max = 121000
