# Paju-FRT slice (frt_slice): the specification's limits for the hardened partition.
# Its port budgets follow the implementation and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 54000                      # twice the slice estimate of about 27,000 cells

[limits]
ir_drop_pct = 2.0                  # share of the 3% per rail; the top keeps 1.0%

[routing]
top_layer = "M6"                   # slices route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0  # the specification's 3 mW per SRAM

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1494                 # 870 MHz base
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# outline at the specification's 54% slice utilization, frozen with the RTL:
# cells, taps and the twelve macros take about 5,680 um2, so 53% to 55% of the core
[[goal]]
figure = "die_area_um2"
min = 10300
max = 10800
