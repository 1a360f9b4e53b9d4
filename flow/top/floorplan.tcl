source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs [list $slice_views/$slice_master.lef]
frt_read_liberty SS [list $slice_views/${slice_master}_ss.lib]
frt_load_netlist $design
frt_read_constraints

# core size from the slice's abstract
set db [ord::get_db]
set slice_width [dbu_um [[$db findMaster $slice_master] getWidth]]
set slice_height [dbu_um [[$db findMaster $slice_master] getHeight]]
set site_width [dbu_um [[frt_site $site] getWidth]]
set row_height [dbu_um [[frt_site $site] getHeight]]

set outline_settings {}
foreach name {channel slice_step side_margin end_margin slice_count south_band north_band row_height} {
  dict set outline_settings $name [set $name]
}
lassign [frt_top_outline $slice_width $slice_height $outline_settings] die_width die_height pitch first_x
puts [format "die: %.3f x %.3f um, slices %.3f x %.3f on a pitch of %.3f (channels %.3f)" \
  $die_width $die_height $slice_width $slice_height $pitch [expr {$pitch - $slice_width}]]

set listed_die [dict get [frt_listed_outline $pin_list] die]
if {abs([lindex $listed_die 2] - $die_width) > 0.0005 || abs([lindex $listed_die 3] - $die_height) > 0.0005} {
  error "the outline differs from the frozen one in $pin_list: $listed_die"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin 0 [expr {$die_width - $side_margin}] $die_height] -site $site
source $platform/openRoad/make_tracks.tcl

# slices, west to east
set keepouts {}
lassign $slice_keepout keep_x keep_y
for {set index 0} {$index < $slice_count} {incr index} {
  set inst [[ord::get_db_block] findInst u_slice_$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
    error "no slice u_slice_$index"
  }
  set x [expr {$first_x + $index * $pitch}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $south_band]
  $inst setPlacementStatus FIRM
  lappend keepouts [list [expr {$x - $keep_x}] [expr {$south_band - $keep_y}] \
    [expr {$x + $slice_width + $keep_x}] [expr {$south_band + $slice_height + $keep_y}]]
}

# rows and taps
frt_cut_rows $keepouts
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0
if {[frt_check_taps $tap_reach] > 0} {
  error "rows without a tap in reach"
}

# grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict for {layer options} $core_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $slice_cut_pitch

# The slices' supply pins are their M6 straps, which the M7 straps cross.
# The halo keeps the top's own M6 straps out of the slices. Without it they
# reached up to 2 um into a slice, and their via arrays there stood 34 nm from
# the slice grid's arrays under the same M7 strap, where V6 spacing needs 45.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $keep_x $keep_y $keep_x $keep_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $slice_cut_pitch
pdngen

# pins
puts "pins placed from $pin_list: [frt_place_listed_pins $pin_list]"

# scan flops
if {[frt_scan_swap $scan_enable] > 0} {
  puts "warning: flops without a scan twin stay off the chains"
}
global_connect

report_design_area
puts [format "utilization with taps and slices: %.1f%%" [frt_utilization]]
frt_save_stage floorplan
