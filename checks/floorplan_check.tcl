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
  global core_rows target_utilization planned_size column_roles way_orients way_places column_shifts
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
  check macro_count [expr {[llength $macros] == 3 * [llength $column_roles]}] "[llength $macros] macros"
  set bodies {}
  foreach place $way_places orient $way_orients way {0 1 2} {
    set column {}
    foreach inst $macros {
      if {[regexp {way\D*(\d+)} [$inst getName] -> index] && $index == $way} {
        lappend column $inst
      }
    }
    set column [lsort -command {apply {{a b} {
      expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
    }}} $column]
    set roles [lmap inst $column {lindex [regexp -inline {(key|state)_(hi|lo)} [$inst getName]] 0}]
    check "way${way}_order" [expr {$roles eq $column_roles}] "north to south: $roles"
    set orients [lsort -unique [lmap inst $column {$inst getOrient}]]
    check "way${way}_orient" [expr {$orients eq $orient}] "orientation $orients, planned $orient"
    set xs [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
    set abutted [expr {[llength $xs] == 1}]
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
      if {[[$upper getBBox] yMin] != [[$lower getBBox] yMax]} {
        set abutted 0
      }
    }
    check "way${way}_abutted" $abutted "one x and no gaps in the column"
    set box [[lindex $column 0] getBBox]
    set x1 [dbu_um [$box xMin]]
    set x2 [dbu_um [$box xMax]]
    set shift [expr {[dict exists $column_shifts $place] ? [dict get $column_shifts $place] : 0}]
    switch $place {
      west {set ok [near $x1 [expr {[dbu_um [[$block getCoreArea] xMin]] + $shift}] 0.001]}
      east {set ok [near $x2 [expr {[dbu_um [[$block getCoreArea] xMax]] + $shift}] 0.06]}
      middle {set ok [near [expr {($x1 + $x2) / 2}] [expr {$width / 2 + $shift}] 0.1]}
    }
    check "way${way}_place" $ok [format "%s column from x = %.3f to %.3f" $place $x1 $x2]

    # pins face the logic: inward at the edges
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
    set inward [dict get {west east middle {east west} east west} $place]
    check "way${way}_pins" [expr {[llength $pin_side] == 1 && $pin_side in $inward}] "signal pins on the $pin_side side"

    # keep-outs on the pin side and the column ends, none on the far side
    set y1 [dbu_um [[[lindex $column end] getBBox] yMin]]
    set y2 [dbu_um [[[lindex $column 0] getBBox] yMax]]
    if {$pin_side eq "east"} {
      set keep [list $x1 [expr {$y1 - $end_keepout}] [expr {$x2 + $pin_keepout}] [expr {$y2 + $end_keepout}]]
      set far_edge $x1
    } else {
      set keep [list [expr {$x1 - $pin_keepout}] [expr {$y1 - $end_keepout}] $x2 [expr {$y2 + $end_keepout}]]
      set far_edge $x2
    }
    lappend bodies [list $way $keep $far_edge $y1 $y2 $place]
  }
  foreach body $bodies {
    lassign $body way keep far_edge y1 y2 place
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
    check "way${way}_keepout" [expr {$inside == 0}] "$inside cells inside the keep-out"
    if {$place eq "middle"} {
      set beside 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [um $y1] && [$box yMax] <= [um $y2] &&
            abs([$box xMin] - [um $far_edge]) <= [um 0.054]} {
          incr beside
        }
      }
      check "way${way}_far_side" [expr {$beside > 0}] "$beside rows start at the side without pins"
    }
  }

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
  set scan_flops [frt_instances_of SDFH*]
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
