source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs
frt_read_liberty SS
frt_load_stage floorplan
frt_read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density

# scan chains
# The flops split at the median x into a west and an east chain that differ by
# one flop at most, each ordered from its input pin and towards its output pin.
set flops [lsort -command {apply {{a b} {
  expr {[lindex [frt_centre $a] 0] - [lindex [frt_centre $b] 0]}
}}} [frt_scan_flops_of clk]]
set half [expr {([llength $flops] + 1) / 2}]
set groups [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
foreach chain $scan_chains group $groups {
  lassign $chain scan_in scan_out
  set start [frt_centre [[ord::get_db_block] findBTerm $scan_in]]
  set end [frt_centre [[ord::get_db_block] findBTerm $scan_out]]
  frt_stitch_chain $scan_in $scan_out [frt_order_by_location $group $start $end] $scan_buffer
}

# timing-driven placement and repair
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
frt_repair_design
detailed_placement

# spares
# Island columns stand in the channels between the macro columns, and the
# rows are evenly spaced over the core.
set core [[ord::get_db_block] getCoreArea]
set spare_ys {}
for {set row 0} {$row < $spare_rows} {incr row} {
  lappend spare_ys [dbu_um [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]]
}
set islands [frt_spare_islands [frt_gap_centres [frt_instances_of $macro_master] $spare_min_gap] $spare_ys $spare_min_cells]
frt_report_spares $islands [frt_insert_spares $islands $spare_mix $spare_tie_high]
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
frt_report_timing place
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
frt_report_timing place_groute
frt_save_stage place

# pictures
frt_draw_stage place [file dirname [info script]]/image.tcl
