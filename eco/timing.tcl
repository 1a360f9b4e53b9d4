# cell choices

# The same function and drive in SLVT, which shares the footprint and pins.
proc eco_slvt_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem]} {
    return ${stem}_ASAP7_75t_SL
  }
  return ""
}

# drives of each function and flavour, smallest first
proc eco_read_drives {} {
  global eco_drives
  set eco_drives {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.*)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
        continue
      }
      if {[get_lib_cells -quiet */$name] eq "" || [get_property [lindex [get_lib_cells */$name] 0] dont_use]} {
        continue
      }
      dict lappend eco_drives $function,$vt [list $drive $name]
    }
  }
  dict for {key list} $eco_drives {
    dict set eco_drives $key [lsort -integer -index 0 $list]
  }
}

# the next larger drive of the same function, in SLVT
proc eco_next_drive {master} {
  global eco_drives
  if {![regexp {^(.*)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> function drive]} {
    return ""
  }
  if {![dict exists $eco_drives $function,SL]} {
    return ""
  }
  foreach entry [dict get $eco_drives $function,SL] {
    if {[lindex $entry 0] > $drive} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# Registers, clock gates and macros stay as they are, because the clock tree
# and the scan chains are frozen.
proc eco_is_fixed {master} {
  return [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeregfile|frt_slice)} $master]
}

# The driving cells of every stage on the late paths under the aimed slack,
# several paths to each end.
proc eco_stage_cells {paths_per_end} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 \
                  -endpoint_path_count $paths_per_end -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![eco_is_fixed $master]} {
        dict set cells [get_full_name $cell] $master
      }
    }
  }
  return $cells
}

# The worst hold slack, in ps, of the paths that a change of the named cell
# can move: those through its own pins and through the drivers of its inputs
# (whose load it changes). Every corner loaded counts.
proc eco_hold_near {name} {
  set cell [get_cells $name]
  set pins [get_pins -of_objects $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend pins $driver
      }
    }
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The search for one round. Every stage cell on the late paths is tried as
# its SLVT twin and at its next drive in SLVT, and the change that gains the
# most total negative slack is kept, a few cells a pass, so that cells are
# spent where they gain most. The aimed slack is added to the setup
# uncertainty while the search runs. Each change is judged by what it does to
# hold (eco_hold_near): it is undone when the worst hold through the cell or
# its drivers, or the design's worst hold, ends below the floor and below
# where it stood before the change. A hold path that the change does not touch
# (at the top, scan_in into the timebase synchronizer) then does not undo it.
# Returns the changed cells with their former masters.
proc eco_search {aim hold_floor budget changes_per_pass paths_per_end} {
  global eco_uncertainty
  set clock [get_clocks clk]
  set_clock_uncertainty -setup [expr {$eco_uncertainty + $aim}] $clock
  set changed {}
  set eco_hold_undone 0
  for {set pass 1} {[sta::total_negative_slack -max] < 0} {incr pass} {
    set start [sta::total_negative_slack -max]
    set trials {}
    dict for {name master} [eco_stage_cells $paths_per_end] {
      foreach choice [list [eco_slvt_twin $master] [eco_next_drive $master]] {
        if {$choice eq ""} {
          continue
        }
        replace_cell $name $choice
        set gain [expr {[sta::total_negative_slack -max] - $start}]
        replace_cell $name $master
        if {$gain > 0} {
          lappend trials [list $gain $name $choice $master]
        }
      }
    }

    set applied 0
    set done {}
    foreach trial [lsort -real -decreasing -index 0 $trials] {
      lassign $trial gain name choice master
      if {[dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set near_before [eco_hold_near $name]
      set worst_before [frt_ps [sta::worst_slack -min]]
      replace_cell $name $choice
      set near_after [eco_hold_near $name]
      set worst_after [frt_ps [sta::worst_slack -min]]
      if {($near_after < $hold_floor && $near_after < $near_before) ||
          ($worst_after < $hold_floor && $worst_after < $worst_before)} {
        replace_cell $name $master
        incr eco_hold_undone
        continue
      }
      if {![dict exists $changed $name]} {
        dict set changed $name $master
      }
      incr applied
      if {$applied == $changes_per_pass || [dict size $changed] >= $budget} {
        break
      }
    }
    puts [format "eco_search: pass %d, %d trials, %d changed, %d in all, %d undone for hold, TNS at the aim %.1f ps" \
      $pass [llength $trials] $applied [dict size $changed] $eco_hold_undone \
      [frt_ps [sta::total_negative_slack -max]]]
    if {$applied == 0 || [dict size $changed] >= $budget} {
      break
    }
  }
  set_clock_uncertainty -setup $eco_uncertainty $clock
  return $changed
}

# placement

# A cell that grew has no room while the rows stay filled. The fill within
# reach of each grown cell goes, the other cells are locked, and the grown
# cells are legalized on their own. Returns the cells that moved or grew.
proc eco_place {changed reach} {
  set block [ord::get_db_block]
  set grown {}
  dict for {name master} $changed {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
      lappend grown $inst
    }
  }
  if {$grown eq {}} {
    return {}
  }

  set margin [um $reach]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill $inst
    }
  }
  set removed 0
  foreach inst $fill {
    set box [$inst getBBox]
    foreach cell $grown {
      set around [$cell getBBox]
      if {[$box xMax] > [$around xMin] - $margin && [$box xMin] < [$around xMax] + $margin &&
          [$box yMax] > [$around yMin] - $margin && [$box yMin] < [$around yMax] + $margin} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }

  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $grown $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $grown $inst] >= 0 || [dict get $before [$inst getName]] ne [$inst getLocation]} {
      lappend touched $inst
    }
  }
  puts "eco_place: [llength $grown] cells grew, $removed fill cells removed, [llength $touched] cells placed again"
  return $touched
}

# routing

# The wires of every net on a cell that was placed again are taken out and
# routed anew, within the incremental session opened before the changes.
proc eco_route {touched} {
  global signal_layers reports
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  if {$nets eq {}} {
    return
  }

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt -verbose 1
  puts "antenna violations: [check_antennas -report_file $reports/eco_antennas.rpt]"
  puts "wiring faults: [check_wiring]"
}

# The cells of the round, as the share of the level's standard cells that
# checks/eco_touched.py counts, and the SLVT share.
proc eco_round_report {round changed touched} {
  global reports
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  set grown 0
  dict for {name master} $changed {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
      incr grown
    }
  }
  set list [open $reports/eco_round${round}_cells.rpt w]
  dict for {name master} $changed {
    puts $list "$name $master [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  close $list
  set summary [open $reports/eco_round$round.rpt w]
  puts $summary [format "setup_wns_ps %.1f" [frt_ps [sta::worst_slack -max]]]
  puts $summary [format "tns_ps %.1f" [frt_ps [sta::total_negative_slack -max]]]
  puts $summary [format "hold_wns_ps %.1f" [frt_ps [sta::worst_slack -min]]]
  puts $summary "resized [dict size $changed]"
  puts $summary "grown $grown"
  puts $summary "placed_again [llength $touched]"
  puts $summary "standard_cells $cells"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $summary
}
