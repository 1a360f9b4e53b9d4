source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Each corner reads the slice's own view, whose clock pin carries the slice's
# insertion delay, so the tree reaches the slices that much ahead of the bands.
frt_read_lefs [list $slice_views/$slice_master.lef]
set views {}
foreach corner {SS FF TT} {
  dict set views $corner [list $slice_views/${slice_master}_[string tolower $corner].lib]
}
frt_read_corners {SS FF TT} $views
frt_load_stage place
frt_read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# pin positions
frt_clear_pins_of_strap_ends $pin_layer_vertical 0.3

# port buffers
# Every input gets a buffer of its own, which repairs keep.
buffer_ports -inputs
set_opt_config -keep_port_buffers 1
detailed_placement

# trees
clock_tree_synthesis
report_cts -out_file $reports/cts_tree.rpt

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
