source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs [list $slice_views/$slice_master.lef]
set views {}
foreach corner {SS FF} {
  dict set views $corner [list $slice_views/${slice_master}_[string tolower $corner].lib]
}
frt_read_corners {SS FF} $views
frt_load_stage cts
frt_read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# global route
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
frt_report_timing route_groute

# repair on the global routes
# repair_design goes first, because its buffers on the nets into and over
# the slices cost setup that a later timing repair must see.
frt_repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
frt_report_timing route_repaired

# fill
# Decaps and fillers go in ahead of the detailed route, largest first, so
# that the router keeps its wires clear of the decaps' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "antenna violations: $antennas"
set faults [check_wiring]
puts "wiring faults: $faults"

frt_save_stage route
