# Synthesis may set ::frt_clk_period to aim at the 900 MHz revision.
if {[info exists ::frt_clk_period]} {
  set period $::frt_clk_period
} else {
  set period 1149.4
}

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# functional mode
# scan_en is 0 outside test: every clock gate's test enable is then inactive, and each gate
# follows its own enable (only scan_en at 1 opens them all)
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The abstract's timing views are written with FRT_VIEWS set, because a driving
# cell on clk would be counted into every arc of the views.
if {![info exists ::env(FRT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# dispatch interface, north edge
set dispatch [get_ports {op_* epoch rst_n}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $dispatch
set_input_delay {*}$core -min 0 $dispatch

# completion chain, south edge
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]

set south [get_ports {verdict_* cpl_valid cpl_key cpl_kind credit_* clear_busy queue_empty idle_request}]
set_output_delay {*}$core -max [expr {0.50 * $period}] $south
set_output_delay {*}$core -min 0 $south

# test pins, west edge
set test_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
