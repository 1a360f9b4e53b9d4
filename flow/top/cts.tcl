source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Each corner reads the slice's own view, whose clock pin carries the slice's
# insertion delay, so the tree reaches the slices that much ahead of the bands.
frt_read_top_corners {SS FF TT}
frt_load_stage place
frt_read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Every input gets a buffer of its own, which repairs keep.
buffer_ports -inputs
set_opt_config -keep_port_buffers 1
detailed_placement

# trees
clock_tree_synthesis
report_cts -out_file $reports/cts_tree.rpt

# ref_clk
# The tree builder leaves the nine ref_clk registers on the port's net. The
# port gets a buffer at its pin, and that buffer drives one clock buffer
# amid the registers.
set block [ord::get_db_block]
set reference_net [[$block findBTerm ref_clk] getNet]
set sinks [lmap iterm [$reference_net getITerms] {frt_centre $iterm}]
set sink_x [lindex [frt_stats [lmap point $sinks {lindex $point 0}]] 1]
set sink_y [lindex [frt_stats [lmap point $sinks {lindex $point 1}]] 1]
lassign [frt_centre [$block findBTerm ref_clk]] pin_x pin_y
set port_cell [sta::sta_to_db_inst [insert_buffer -net [$reference_net getName] -buffer_cell $reference_buffer \
  -buffer_name ref_clk_port -net_name ref_clk_root -location [list [dbu_um [expr {$pin_x + [um 1.0]}]] [dbu_um $pin_y]]]]
set port_net [[$port_cell findITerm Y] getNet]
set tree_cell [sta::sta_to_db_inst [insert_buffer -net [$port_net getName] -buffer_cell $reference_buffer \
  -buffer_name ref_clk_tree -net_name ref_clk_root -location [list [dbu_um $sink_x] [dbu_um $sink_y]]]]
foreach cell [list $port_cell $tree_cell] {
  [[$cell findITerm Y] getNet] setSigType CLOCK
  set_dont_touch [$cell getName]
}

# budgets from the built tree
frt_read_built_constraints
estimate_parasitics -placement
frt_report_clocks cts_tree
frt_report_timing cts_tree

# repair
# Setup is repaired at SS and hold at SS and FF together.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
frt_report_clocks cts
frt_report_clocks cts ref_clk
frt_report_timing cts
frt_save_stage cts
