source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs [list $slice_views/$slice_master.lef]
frt_read_liberty SS [list $slice_views/${slice_master}_ss.lib]
frt_load_stage floorplan
frt_read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density

# scan chains
# Each clk chain begins and ends at the free top register nearest to its own
# scan pin on the west edge, so that the ports' budgets cover short wires. The
# registers between take the c-th sixteenth of the rest, west to east, and
# then chain c mod 2 of slice c/2. The long hops run between registers, on
# the full period. A synchronizer's first stage may not end a chain.
set block [ord::get_db_block]
set flops [frt_scan_flops_of clk]
set ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  foreach side {in out} {
    set port [$block findBTerm "scan_${side}\[$chain\]"]
    lassign [frt_centre $port] px py
    set best ""
    foreach flop $flops {
      if {$side eq "out" && [string match *first_stage* [$flop getName]]} {
        continue
      }
      lassign [frt_centre $flop] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    dict set ends $chain $side $best
    set flops [lsearch -all -inline -not -exact $flops $best]
    puts [format "chain %d: scan_%s register %s at %.1f um" $chain $side [$best getName] [dbu_um $best_distance]]
  }
}

set flops [lsort -command {apply {{a b} {
  expr {[lindex [frt_centre $a] 0] - [lindex [frt_centre $b] 0]}
}}} $flops]
set share [expr {double([llength $flops]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {int(round($chain * $share))}]
  set last [expr {int(round(($chain + 1) * $share)) - 1}]
  set slice [$block findInst u_slice_[expr {$chain / 2}]]
  set slice_chain [expr {$chain % 2}]
  set head [dict get $ends $chain in]
  set tail [dict get $ends $chain out]
  set end [frt_centre [$slice findITerm "scan_in\[$slice_chain\]"]]
  set elements [list $head]
  lappend elements {*}[frt_order_by_location [lrange $flops $first $last] [frt_centre $head] $end]
  lappend elements [list $slice "scan_in\[$slice_chain\]" "scan_out\[$slice_chain\]"] $tail
  frt_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements $scan_buffer
}

# The ref_clk registers form the last chain. A synchronizer's first stage
# found last moves to the front.
set start [frt_centre [$block findBTerm "scan_in\[$reference_chain\]"]]
set end [frt_centre [$block findBTerm "scan_out\[$reference_chain\]"]]
set elements [frt_order_by_location [frt_scan_flops_of ref_clk] $start $end]
if {[string match *first_stage* [[lindex $elements end] getName]]} {
  set elements [linsert [lrange $elements 0 end-1] 0 [lindex $elements end]]
}
frt_stitch_chain "scan_in\[$reference_chain\]" "scan_out\[$reference_chain\]" $elements $scan_buffer

# timing-driven placement and repair
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
frt_repair_design
detailed_placement

# spares
# Island columns stand in the channels between the slices and in the end
# margins, with one row in each band and one at the slices' mid-height.
set die [$block getDieArea]
set slice_box [[$block findInst u_slice_0] getBBox]
set spare_ys [lmap y [list [expr {([$die yMin] + [$slice_box yMin]) / 2}] [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}] \
  [expr {([$slice_box yMax] + [$die yMax]) / 2}]] {dbu_um $y}]
set islands [frt_spare_islands [frt_gap_centres [frt_instances_of $slice_master] $spare_min_gap] $spare_ys $spare_min_cells]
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

# busiest cuts of the bands
# Each net counts once at every 5 um cut that its horizontal guides in a band
# cross, against the band's tracks on M4 and M6.
set bands [dict create south [list [$die yMin] [$slice_box yMin]] north [list [$slice_box yMax] [$die yMax]]]
set step [um 5]
set crossings [dict create]
foreach net [$block getNets] {
  set crossed [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box dx] <= [$box dy]} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {band span} $bands {
      lassign $span y1 y2
      if {$y < $y1 || $y > $y2} {
        continue
      }
      set layer [[$guide getLayer] getName]
      for {set cut [expr {[$box xMin] / $step + 1}]} {$cut * $step < [$box xMax]} {incr cut} {
        dict set crossed "$band $cut" $layer 1
      }
    }
  }
  dict for {key layers} $crossed {
    dict incr crossings $key
    foreach layer [dict keys $layers] {
      dict incr crossings "$key $layer"
    }
  }
}
set tech [$block getTech]
set cuts [open $reports/place_band_cuts.rpt w]
puts $cuts "band   cut_x_um  nets    M2    M4    M6  tracks_M4_M6"
dict for {band span} $bands {
  lassign $span y1 y2
  set tracks [expr {($y2 - $y1) / [[$tech findLayer M4] getPitch] + ($y2 - $y1) / [[$tech findLayer M6] getPitch]}]
  set worst {0 0}
  for {set cut 1} {$cut * $step < [$die xMax]} {incr cut} {
    set count [expr {[dict exists $crossings "$band $cut"] ? [dict get $crossings "$band $cut"] : 0}]
    set per_layer {}
    foreach layer {M2 M4 M6} {
      lappend per_layer [expr {[dict exists $crossings "$band $cut $layer"] ? [dict get $crossings "$band $cut $layer"] : 0}]
    }
    puts $cuts [format "%-6s %9.1f %5d %5d %5d %5d %7d" $band [dbu_um [expr {$cut * $step}]] $count {*}$per_layer $tracks]
    if {$count > [lindex $worst 0]} {
      set worst [list $count [dbu_um [expr {$cut * $step}]]]
    }
  }
  puts [format "band %s: busiest cut at x = %.1f um with %d nets, %d tracks on M4 and M6" \
    $band [lindex $worst 1] [lindex $worst 0] $tracks]
}
close $cuts

# pictures
frt_draw_stage place [file dirname [info script]]/image.tcl
