# openroad -exit checks/floorplan_check.tcl, with FRT_BUILD set to the slice's
# build folder and FRT_STAGE to the stage whose DEF is judged (default place)

set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc run_checks {} {
  global build reports macro_master tap_master
  global core_rows target_utilization planned_size column_roles column_orients way_order
  global track_period mirrored_offset unmirrored_offset pair_gap
  global pin_keepout end_keepout north_ports south_ports west_ports tap_reach
  global pin_layer_vertical strap_end_clearance pin_spacing_tracks
  global signal_layers clock_layers supply_pin_layer scan_chains
  global root
  uplevel #0 [list source $root/flow/common.tcl]
  uplevel #0 [list source $root/flow/slice/settings.tcl]
  set stage [expr {[info exists ::env(FRT_STAGE)] ? $::env(FRT_STAGE) : "place"}]
  set def $build/$stage.def
  if {![file exists $def]} {
    error "no $def"
  }
  frt_read_lefs
  read_def $def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [dbu_um [$die dx]]
  set height [dbu_um [$die dy]]

  # size and utilization
  set utilization [frt_utilization]
  check utilization [near $utilization [expr {100 * $target_utilization}] 2.0] \
    [format "%.1f%% of the core, target %.0f%%" $utilization [expr {100 * $target_utilization}]]
  # The width follows the netlist at the target utilization, so it is told
  # against the plan rather than held to it.
  lassign $planned_size planned_width planned_height
  check height [near $height [expr {$core_rows * 0.27}] 0.001] [format "%.2f um, %d rows" $height $core_rows]
  puts [format "note  width: %.2f um, planned about %.0f" $width $planned_width]

  # macros
  set macros [frt_instances_of $macro_master]
  set ways [llength $way_order]
  check macro_count [expr {[llength $macros] == $ways * [llength $column_roles]}] "[llength $macros] macros"
  set core_x1 [dbu_um [[$block getCoreArea] xMin]]
  set core_x2 [dbu_um [[$block getCoreArea] xMax]]
  set last [expr {[llength $column_roles] - 1}]
  set bodies {}
  set spans {}
  foreach role $column_roles orient $column_orients index [lsearch -all $column_roles *] {
    set column {}
    foreach inst $macros {
      if {[lindex [regexp -inline {(key|state)_(hi|lo)} [$inst getName]] 0] eq $role} {
        lappend column $inst
      }
    }
    set column [lsort -command {apply {{a b} {
      expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
    }}} $column]
    set order [lmap inst $column {lindex [regexp -inline {way\D*(\d+)} [$inst getName]] 1}]
    check "${role}_order" [expr {$order eq $way_order}] "ways north to south: $order"
    set orients [lsort -unique [lmap inst $column {$inst getOrient}]]
    check "${role}_orient" [expr {$orients eq $orient}] "orientation $orients, planned $orient"
    set xs [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
    set abutted [expr {[llength $xs] == 1}]
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
      if {[[$upper getBBox] yMin] != [[$lower getBBox] yMax]} {
        set abutted 0
      }
    }
    check "${role}_abutted" $abutted "one x and no gaps in the column"
    set box [[lindex $column 0] getBBox]
    set x1 [dbu_um [$box xMin]]
    set x2 [dbu_um [$box xMax]]
    lappend spans [list $x1 $x2]

    # x on the track period, at an offset where the pins are reached
    set offset [expr {fmod($x1 + 0.0001, $track_period) - 0.0001}]
    set allowed [expr {$orient eq "MY" ? [list $mirrored_offset] : [list $unmirrored_offset 0.090]}]
    set on_offset 0
    foreach value $allowed {
      if {[near $offset $value 0.0005]} {
        set on_offset 1
      }
    }
    check "${role}_tracks" $on_offset [format "x = %.3f, %.3f into the %.3f um period (allowed %s)" \
      $x1 $offset $track_period $allowed]

    # pins face the logic: inward at the edges, outward in the middle pair
    set pin_side ""
    foreach inst $column {
      set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        lappend pin_side [expr {[lindex [frt_centre $iterm] 0] > $centre ? "east" : "west"}]
      }
    }
    set pin_side [lsort -unique $pin_side]
    set facing [expr {$index % 2 == 0 ? "east" : "west"}]
    check "${role}_pins" [expr {$pin_side eq $facing}] "signal pins on the $pin_side side, planned $facing"

    set y1 [dbu_um [[[lindex $column end] getBBox] yMin]]
    set y2 [dbu_um [[[lindex $column 0] getBBox] yMax]]
    if {$pin_side eq "east"} {
      set keep [list $x1 [expr {$y1 - $end_keepout}] [expr {$x2 + $pin_keepout}] [expr {$y2 + $end_keepout}]]
    } else {
      set keep [list [expr {$x1 - $pin_keepout}] [expr {$y1 - $end_keepout}] $x2 [expr {$y2 + $end_keepout}]]
    }
    lappend bodies [list $role $keep]
  }

  # columns at the core's edges and a back-to-back pair in the middle
  check west_column [expr {[lindex $spans 0 0] >= $core_x1 && [lindex $spans 0 0] - $core_x1 < $track_period}] \
    [format "x = %.3f, core from %.3f" [lindex $spans 0 0] $core_x1]
  check east_column [near [lindex $spans end 1] $core_x2 0.001] \
    [format "ends at %.3f, core to %.3f" [lindex $spans end 1] $core_x2]
  set gap [expr {[lindex $spans 2 0] - [lindex $spans 1 1]}]
  set pair_centre [expr {([lindex $spans 1 0] + [lindex $spans 2 1]) / 2}]
  check middle_pair [expr {[near $gap $pair_gap 0.001] && [near $pair_centre [expr {$width / 2}] 0.2]}] \
    [format "%.3f um apart, centred at %.3f of %.3f" $gap $pair_centre $width]
  set in_gap 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu_um [$box xMax]] > [lindex $spans 1 1] && [dbu_um [$box xMin]] < [lindex $spans 2 0] &&
        [dbu_um [$box yMax]] > $y1 && [dbu_um [$box yMin]] < $y2} {
      incr in_gap
    }
  }
  check pair_gap_rows [expr {$in_gap == 0}] "$in_gap rows between the middle columns"

  # keep-outs on the pin side and the column ends, none on the far side
  foreach body $bodies {
    lassign $body role keep
    lassign [lmap v $keep {um $v}] kx1 ky1 kx2 ky2
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
        incr inside
      }
    }
    check "${role}_keepout" [expr {$inside == 0}] "$inside cells inside the keep-out"
  }

  # top outline, from this slice and the top's settings
  set top [interp create]
  $top eval [list source $root/flow/top/settings.tcl]
  set outline_settings [dict create row_height 0.27]
  foreach name {channel slice_step side_margin end_margin slice_count south_band north_band} {
    dict set outline_settings $name [$top eval [list set $name]]
  }
  interp delete $top
  lassign [frt_top_outline $width $height $outline_settings] top_width top_height pitch first_x
  set ratio [expr {$top_width / $top_height}]
  check top_aspect_ratio [expr {$ratio >= 4.75 && $ratio <= 5.25}] \
    [format "%.3f x %.3f um, %.2f:1, planned 4.75 to 5.25" $top_width $top_height $ratio]
  set last_x [expr {$first_x + ([dict get $outline_settings slice_count] - 1) * $pitch + $width}]
  set channels [list [expr {$pitch - $width}] $first_x [expr {$top_width - $last_x}]]
  check top_channels [expr {[tcl::mathfunc::max {*}$channels] <= 12.0}] \
    [format "between slices %.3f um, west end %.3f, east end %.3f, at most 12" {*}$channels]

  # pins by edge
  set edges [dict create north $north_ports south $south_ports west $west_ports]
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    set edge ""
    dict for {side patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          set edge $side
        }
      }
    }
    lassign [frt_centre $bterm] x y
    set actual [expr {$y >= [$die yMax] - [um 0.5] ? "north" :
                      $y <= [$die yMin] + [um 0.5] ? "south" :
                      $x <= [$die xMin] + [um 0.5] ? "west" : "east"}]
    incr counted
    if {$edge ne $actual} {
      lappend misplaced "$name ($actual, planned [expr {$edge eq "" ? "none" : $edge}])"
    }
  }
  check pin_sides [expr {$misplaced eq {}}] "$counted ports, misplaced: [lrange $misplaced 0 5]"
  set clock_x [dbu_um [lindex [frt_centre [$block findBTerm clk]] 0]]
  check clock_pin [near $clock_x [expr {$width / 2}] 1.0] [format "clk at x = %.2f" $clock_x]

  # pins clear of the M5 strap ends, and apart
  set pin_layer [[$block getTech] findLayer $pin_layer_vertical]
  set bands {}
  foreach option [frt_strap_end_exclusions $pin_layer_vertical $strap_end_clearance] {
    if {[regexp {^(top|bottom):([0-9.]+)-([0-9.]+)$} $option -> edge x1 x2]} {
      lappend bands [list [expr {$edge eq "top" ? "north" : "south"}] [um $x1] [um $x2]]
    }
  }
  set crowded {}
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $pin_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set edge [expr {[$box yMax] >= [$die yMax] ? "north" : "south"}]
        dict lappend edge_pins $edge [list $x [$bterm getName]]
        if {[$bterm getName] eq "clk"} {
          continue
        }
        foreach band $bands {
          lassign $band side x1 x2
          if {$side eq $edge && $x > $x1 && $x < $x2} {
            lappend crowded [$bterm getName]
          }
        }
      }
    }
  }
  check pins_clear_of_straps [expr {$crowded eq {}}] \
    "[llength $crowded] pins within $strap_end_clearance um of an M5 strap end: [lrange $crowded 0 5]"
  set least ""
  dict for {edge pins} $edge_pins {
    set pins [lsort -integer -index 0 $pins]
    foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
      set gap [expr {[lindex $b 0] - [lindex $a 0]}]
      if {$least eq "" || $gap < $least} {
        set least $gap
        set pair "[lindex $a 1] and [lindex $b 1]"
      }
    }
  }
  set spacing [expr {$pin_spacing_tracks * [$pin_layer getPitch]}]
  check pin_spacing [expr {$least >= $spacing}] \
    [format "closest M5 pins %.3f um apart (%s), at least %.3f" [dbu_um $least] $pair [dbu_um $spacing]]

  # taps
  set untapped [frt_check_taps $tap_reach]
  check taps [expr {$untapped == 0}] "$untapped rows without a tap within $tap_reach um"

  # routing layers and supply pins
  set top_signal [lindex [split $signal_layers -] 1]
  set top_clock [lindex [split $clock_layers -] 1]
  check routing_layers [expr {$top_signal eq "M6" && $top_clock eq "M6"}] "signals $signal_layers, clocks $clock_layers"
  set tech [$block getTech]
  set top_level [[$tech findLayer M6] getRoutingLevel]
  set high {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_layers [$layer getName]
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  check supply_pins [expr {$supply_layers eq $supply_pin_layer}] "supply pins on $supply_layers"
  check top_layer [expr {$high eq {}}] "[llength $high] shapes above M6"

  # scan chains
  # Spare flops stay off the chains until a metal-only change uses them.
  set scan_flops [lsearch -all -inline -not -glob [lmap inst [frt_instances_of SDFH*] {$inst getName}] spare_*]
  set on_chain {}
  set lengths {}
  foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
      set next ""
      set nets [list $net]
      while {$nets ne {} && $next eq "" && $ended eq ""} {
        set nets [lassign $nets here]
        foreach bterm [$here getBTerms] {
          if {[$bterm getName] eq $scan_out} {
            set ended $scan_out
          }
        }
        foreach iterm [$here getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SI"} {
            set next [[$inst findITerm QN] getNet]
            lappend on_chain [$inst getName]
            incr length
          } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq "" || $ended ne ""} {
        break
      }
      set net $next
    }
    check "chain_$scan_in" [expr {$ended eq $scan_out}] "$length flops, ends at [expr {$ended eq {} ? {nothing} : $ended}]"
    lappend lengths $length
  }
  set all [llength $scan_flops]
  set unique [llength [lsort -unique $on_chain]]
  check chains_cover [expr {$unique == $all && [llength $on_chain] == $all}] "$unique of $all scan flops on a chain"
  check chains_balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"
}

set root [file dirname [file dirname [file normalize [info script]]]]
if {[catch run_checks message]} {
  puts "FAIL  floorplan check could not run: $message"
  exit 1
}
puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
