include = "signoff/frt_slice.limits.toml"
design = "designs/frt_slice.json"

# 950 MHz revision: the timing ECO rounds on the routed base
[files]
synth = "build/frt_slice/synth.v"
def = "build/eco_950/frt_slice/finish.def"
gds = "build/eco_950/frt_slice/finish.gds"

[frozen]
start = "build/frt_slice/finish.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a timing ECO on the routed base may resize, swap Vt, buffer and move cells, and changes nothing else"

# the workload at the revision's period, for power and IR drop
[power]
workload = "test=workload,seed=1 +period_ns=1.0526"

# the revision's own target: clk at 950 MHz
[[goal]]
figure = "period_ns"
max = 1.052632

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/frt_slice.func.sdc"]
vars = { frt_clk_period = "1052.6" }

[[mode]]
name = "shift"
sdc = ["constraints/frt_slice.shift.sdc"]
vars = { frt_clk_period = "1052.6" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# port budgets, as shares of the period outside the slice
[[timing.port]]
name = ["op_*", "epoch", "rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cpl_ready"]
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["verdict_*", "cpl_*", "credit_*", "clear_busy", "queue_empty", "idle_request"]
modes = ["func"]
output_pct = [0.0, 50.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_in", "scan_out"]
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
