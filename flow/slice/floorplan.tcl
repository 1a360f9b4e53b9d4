source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs
frt_read_liberty SS
frt_load_netlist $design
frt_read_constraints

# core size
set db [ord::get_db]
set macros [frt_instances_of $macro_master]
set macro_width [dbu_um [[$db findMaster $macro_master] getWidth]]
set macro_height [dbu_um [[$db findMaster $macro_master] getHeight]]
set site_width [dbu_um [[frt_site $site] getWidth]]
set row_height [dbu_um [[frt_site $site] getHeight]]

# The outline is frozen with release 1.2's layout, whose pin list gives it.
# Its width was set for 54% utilization and to put the east column of macros
# on its track offset.
set outline [frt_listed_outline $pin_list]
set die_width [lindex [dict get $outline die] 2]
set core_height [lindex [dict get $outline die] 3]
set core_width [expr {$die_width - 2 * $side_margin}]
if {abs([lindex [dict get $outline core] 0] - $side_margin) > 0.0005 || abs($core_height - $core_rows * $row_height) > 0.0005} {
  error "the outline of $pin_list does not match the side margin and row count"
}
proc track_offset {x} {
  global track_period
  set offset [expr {fmod($x, $track_period)}]
  return [expr {$offset > $track_period - 0.0005 ? 0.0 : $offset}]
}
if {abs([track_offset [expr {$side_margin + $core_width - $macro_width}]] - $unmirrored_offset) > 0.0005} {
  error "the east column of macros would be off its track offset"
}

initialize_floorplan -die_area [list 0 0 $die_width $core_height] \
  -core_area [list $side_margin 0 [expr {$side_margin + $core_width}] $core_height] -site $site
source $platform/openRoad/make_tracks.tcl

# macros
# Each column holds one role, found in the instance name, with its ways in
# order from north to south.
set columns [llength $column_roles]
set ways [llength $way_order]
if {[llength $macros] != $ways * $columns} {
  error "expected [expr {$ways * $columns}] instances of $macro_master, found [llength $macros]"
}
set column_bottom [snap [expr {($core_height - $ways * $macro_height) / 2}] 0.048]
set column_top [expr {$column_bottom + $ways * $macro_height}]

set west_x [expr {$side_margin - [track_offset $side_margin] + $mirrored_offset}]
if {$west_x < $side_margin} {
  set west_x [expr {$west_x + $track_period}]
}
set east_x [expr {$side_margin + $core_width - $macro_width}]
set pair_x [expr {$side_margin + $core_width / 2 + $pair_gap / 2}]
set pair_x [expr {$pair_x - [track_offset $pair_x] + $mirrored_offset}]
set column_xs [list $west_x [expr {$pair_x - $pair_gap - $macro_width}] $pair_x $east_x]

set keepouts {}
foreach role $column_roles orient $column_orients x $column_xs {
  set placed 0
  foreach inst $macros {
    set name [$inst getName]
    if {[lindex [regexp -inline {(key|state)_(hi|lo)} $name] 0] ne $role} {
      continue
    }
    if {![regexp {way\D*(\d+)} $name -> way] || [lsearch -exact $way_order $way] < 0} {
      error "no way in the name of macro $name"
    }
    set y [expr {$column_top - ([lsearch -exact $way_order $way] + 1) * $macro_height}]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %s: %s way %d at %.3f %.3f %s" $name $role $way $x $y $orient]
    incr placed
  }
  if {$placed != $ways} {
    error "column $role has $placed macros"
  }

  # keep-outs on the pin side and at both column ends only
  set x2 [expr {$x + $macro_width}]
  if {$orient eq "MY"} {
    set pin_box [list $x2 $column_bottom [expr {$x2 + $pin_keepout}] $column_top]
    set x2 [expr {$x2 + $pin_keepout}]
  } else {
    set pin_box [list [expr {$x - $pin_keepout}] $column_bottom $x $column_top]
    set x [expr {$x - $pin_keepout}]
  }
  lappend keepouts [list $x $column_bottom $x2 $column_top] $pin_box \
    [list $x [expr {$column_bottom - $end_keepout}] $x2 $column_bottom] \
    [list $x $column_top $x2 [expr {$column_top + $end_keepout}]]
}
lappend keepouts [list [expr {$pair_x - $pair_gap}] [expr {$column_bottom - $end_keepout}] $pair_x \
  [expr {$column_top + $end_keepout}]]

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

# the macros' supply pins are M4 bars across their width
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo {0 0 0 0}
dict for {layer options} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer {*}$options
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# pins
puts "pins placed from $pin_list: [frt_place_listed_pins $pin_list]"

# scan flops
if {[frt_scan_swap $scan_enable] > 0} {
  puts "warning: flops without a scan twin stay off the chains"
}
global_connect

report_design_area
puts [format "utilization with taps and macros: %.1f%%" [frt_utilization]]
frt_save_stage floorplan
