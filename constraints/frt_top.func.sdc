# Synthesis may set ::frt_clk_period to aim at the 900 MHz revision.
if {[info exists ::frt_clk_period]} {
  set period $::frt_clk_period
} else {
  set period 1149.4
}
set reference_period 8000

# clk and ref_clk
create_clock -name clk -period $period [get_ports clk]
create_clock -name ref_clk -period $reference_period [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
# The slices' own views come at every corner, so no typical-only derate applies here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_en is 0 outside test: every clock gate's test enable is then inactive, and each gate
# follows its own enable (only scan_en at 1 opens them all)
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The top's own views, if any, are written with FRT_VIEWS set.
if {![info exists ::env(FRT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set reference [at_mean_arrival ref_clk]

# descriptor stream, north edge
set_input_delay {*}$core -max [expr {0.4005 * $period}] [get_ports {desc_valid desc_data}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data}]
set_output_delay {*}$core -max [expr {0.4005 * $period}] [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# verdict port, south edge
set_output_delay {*}$core -max [expr {0.45 * $period}] [get_ports {verdict_valid verdict_data}]
set_output_delay {*}$core -min 0 [get_ports {verdict_valid verdict_data}]

# completion stream, south edge
set_input_delay {*}$core -max [expr {0.4995 * $period}] [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max [expr {0.4995 * $period}] [get_ports {cpl_valid cpl_data}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data}]

# test pins, west edge
# Chains 0 to 15 run on clk and chain 16 on ref_clk.
set core_inputs {scan_en}
set core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$reference -max [expr {0.40 * $reference_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reference -max [expr {0.40 * $reference_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[16]}]

# resets and the timebase level
# Each asynchronous signal reaches only the first stage of its synchronizer.
# The wire is bounded to one core period, and hold is not checked because the
# arrival is free.
set core_sync [get_pins {u_reset.u_core_sync.first_stage*/D}]
set timebase_sync [get_pins {u_reset.u_timebase_sync.first_stage*/D}]
set level_sync [get_pins {u_timebase.u_level_sync.first_stage*/D}]

# rst_n is asynchronous to clk
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n] -to $core_sync
set_false_path -hold -from [get_ports rst_n] -to $core_sync

# ref_rst_n is asynchronous to ref_clk
set_max_delay -ignore_clock_latency $period -from [get_ports ref_rst_n] -to $timebase_sync
set_false_path -hold -from [get_ports ref_rst_n] -to $timebase_sync

# the timebase level crosses from ref_clk into clk
set_max_delay -ignore_clock_latency $period -from [get_clocks ref_clk] -to $level_sync
set_false_path -hold -from [get_clocks ref_clk] -to $level_sync
