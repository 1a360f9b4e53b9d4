# gatesyn tools/synth.tcl LEVEL BUILD SOURCES..
# The kit's views come from FRT_LIBERTY and FRT_LEF, the macro's Liberty last.
set level [lindex $argv 0]
set build [lindex $argv 1]
set sources [lrange $argv 2 end]

foreach liberty $::env(FRT_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(FRT_LEF) {
  read_lef $lef
}
set_thread_count $::env(FRT_THREADS)

# cells
# Every flop must have a scan twin for the swap after the floorplan, so the
# flops with a Q output or an asynchronous set and reset are barred, as are
# the scan flops themselves and the kit's fractional sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# registers
# Registers keep their names and polarity until the outline is frozen, so that
# the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

if {$level eq "frt_top"} {
  read_rtl -top frt_top -blackbox frt_slice {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
link_design

# The clock gates of the wrapper and the slices stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]
if {$level eq "frt_top"} {
  set_dont_touch [get_cells {u_slice_*}]
}

set ::frt_clk_period $::env(FRT_CLK_PERIOD)
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $build/stages
report_results
report_results > $build/reports/synth_results.rpt
report_cell_usage > $build/reports/synth_cells.rpt
report_checks -path_count 5 > $build/reports/synth_paths.rpt
write_netlist $build/synth.v
