include = "signoff/frt_top.limits.toml"
design = "design.json"

# 950 MHz revision: the timing ECO rounds on the routed base
[files]
synth = "build/frt_top/synth.v"
def = "build/eco_950/frt_top/finish.def"
gds = "build/eco_950/frt_top/finish.gds"

[frozen]
start = "build/frt_top/finish.def"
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

[[macro]]
name = "frt_slice"
lef = "build/eco_950/frt_slice/views/frt_slice.lef"
gds = "build/eco_950/frt_slice/finish.gds"
lib = { slow = "build/eco_950/frt_slice/views/frt_slice_ss.lib", typical = "build/eco_950/frt_slice/views/frt_slice_tt.lib", fast = "build/eco_950/frt_slice/views/frt_slice_ff.lib" }
report = "build/signoff/frt_slice_950/report.json"

[[mode]]
name = "func"
sdc = ["constraints/frt_top.func.sdc"]
vars = { frt_clk_period = "1052.6" }

[[mode]]
name = "shift"
sdc = ["constraints/frt_top.shift.sdc"]
vars = { frt_clk_period = "1052.6" }

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement, which rewires the slices' scan inputs; with scan_en at 0 they carry no function"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin is asynchronous and meets only its two-register synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
reason = "the timebase reset pin is asynchronous and meets only its two-register synchronizer in ref_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.level"]
reason = "the timebase level holds for 32 reference cycles and enters clk through a two-register synchronizer"

[[allow]]
what = "constant_output"
names = ["cpl_data[133]", "cpl_data[134]", "cpl_data[135]"]
reason = "the completion word's spare bits, zero by the interface"
