source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs
frt_read_corners {SS FF}
frt_load_stage cts
frt_read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
frt_report_timing route_groute

# repair on the global routes
# Detailed routing took up to 6.4 ps of hold from the input paths after this
# repair, and the timing ECO rounds need 10 ps on their base, so the hold
# margin here is 20 ps.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 20
frt_repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
frt_report_timing route_repaired

# fill and detailed route
frt_fill_and_route

frt_save_stage route
