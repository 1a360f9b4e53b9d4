set period 10000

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

# shift mode
# scan_en is held at 1 for the whole shift, so every flop takes its shift input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {![info exists ::env(FRT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# chains, west edge
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# functional ports, which the tester holds during the shift
set inputs [get_ports {op_* epoch rst_n cpl_ready}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {verdict_* cpl_valid cpl_key cpl_kind credit_* clear_busy queue_empty idle_request}]
set_output_delay {*}$core -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$core -min 0 $outputs
