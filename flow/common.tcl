set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FRT_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(FRT_THREADS)] ? $::env(FRT_THREADS) : 4}]

# A stage or check run for a revision names its clk period in FRT_CLK_PERIOD.
if {[info exists ::env(FRT_CLK_PERIOD)]} {
  set ::frt_clk_period $::env(FRT_CLK_PERIOD)
}

set vt_flavours {R L SL}
set macro_master fakeregfile_128x64
set tap_master TAPCELL_ASAP7_75t_R

# kit views

proc frt_read_lefs {{extra {}}} {
  global platform vt_flavours macro_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  foreach lef $extra {
    read_lef $lef
  }
}

# corner is SS, TT or FF; the macro has a typical view only
proc frt_read_liberty {corner {extra {}}} {
  global platform vt_flavours macro_master
  foreach vt $vt_flavours {
    set tag [expr {$vt eq "R" ? "RVT" : "${vt}VT"}]
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/$macro_master.lib
  foreach lib $extra {
    read_liberty $lib
  }
  # as in synthesis, less the scan flops that the flow itself brings in
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
}

proc frt_read_constraints {} {
  global platform sdc_files
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $platform/setRC.tcl
}

# stage databases

proc frt_load_netlist {top} {
  global build
  read_verilog $build/synth.v
  link_design $top
  frt_tool_settings
}

proc frt_load_stage {stage} {
  global build
  read_db $build/$stage.odb
  frt_tool_settings
}

# The make include names a file of the router's own settings.
proc frt_tool_settings {} {
  if {[info exists ::env(FRT_ROUTER_SETTINGS)] && $::env(FRT_ROUTER_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(FRT_ROUTER_SETTINGS)]
  }
}

proc frt_save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The frozen outline and signal pins, from a pin list that checks/pin_list.py
# wrote from the released layout. Supply pins are left to the grid.
proc frt_listed_outline {path} {
  set channel [open $path]
  set outline {}
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] in {die core}} {
      dict set outline [lindex $line 0] [lrange $line 1 4]
    }
  }
  close $channel
  if {![dict exists $outline die] || ![dict exists $outline core]} {
    error "no die and core in $path"
  }
  return $outline
}

proc frt_place_listed_pins {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $path]
  set placed 0
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [llength $line] != 14 || [lindex $line 4] ne "SIGNAL"} {
      continue
    }
    lassign $line edge order name direction use status x y orient layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $path is no port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [um [expr {$x + $x1}]] [um [expr {$y + $y1}]] \
      [um [expr {$x + $x2}]] [um [expr {$y + $y2}]]
    # odb calls DEF's FIXED FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $path"
    }
  }
  return $placed
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc frt_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc frt_instances_of {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# top outline

# The top's die from the slice's size and the top's settings: slices on a
# pitch that keeps them in step with the sites and M5 tracks, end margins at
# both ends and the bands north and south. Returns the die's width and
# height, the slice pitch and the first slice's x, in microns. Each division
# gives up 1e-6 before rounding up, so that a whole number of steps read with
# float error is not rounded up to the next one.
proc frt_top_outline {slice_width slice_height settings} {
  foreach name {channel slice_step side_margin end_margin slice_count south_band north_band row_height} {
    set $name [dict get $settings $name]
  }
  set pitch [expr {ceil(($slice_width + $channel) / $slice_step - 1e-6) * $slice_step}]
  set first_x [expr {ceil(($side_margin + $end_margin) / $slice_step - 1e-6) * $slice_step}]
  set last_x [expr {$first_x + ($slice_count - 1) * $pitch + $slice_width}]
  set die_width [expr {ceil(($last_x + $first_x) / $slice_step - 1e-6) * $slice_step}]
  set rows [expr {int(ceil(($south_band + $slice_height + $north_band) / $row_height - 1e-6))}]
  return [list $die_width [expr {$rows * $row_height}] $pitch $first_x]
}

# rows and taps

# Rows are rebuilt around each keep-out box {x1 y1 x2 y2} in microns, so that
# keep-outs can differ by side; tapcell's own cutting takes one halo for all.
proc frt_cut_rows {keepouts {min_width 1.0}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach box $keepouts {
    lappend boxes [lmap v $box {um $v}]
  }
  set count 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set y1 [$bbox yMin]
    set y2 [$bbox yMax]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set row_name [$row getName]
    set free [list [list [$bbox xMin] [$bbox xMax]]]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$by2 <= $y1 || $by1 >= $y2} {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span sx1 sx2
        if {$bx2 <= $sx1 || $bx1 >= $sx2} {
          lappend next $span
          continue
        }
        if {$bx1 > $sx1} {
          lappend next [list $sx1 $bx1]
        }
        if {$bx2 < $sx2} {
          lappend next [list $bx2 $sx2]
        }
      }
      set free $next
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list [$bbox xMin] [$bbox xMax]]} {
      continue
    }
    set origin_x [$bbox xMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $free {
      lassign $span sx1 sx2
      set start [expr {$origin_x + int(ceil(double($sx1 - $origin_x) / $site_width)) * $site_width}]
      set sites [expr {($sx2 - $start) / $site_width}]
      if {$sites * $site_width < [um $min_width]} {
        continue
      }
      odb::dbRow_create $block ${row_name}_$piece $site $start $y1 $orient HORIZONTAL $sites $site_width
      incr piece
    }
    incr count
  }
  puts "frt_cut_rows: $count rows cut around [llength $keepouts] keep-outs"
}

# Every row piece must hold a tap, and no site may lie further than the
# kit's distance from one.
proc frt_check_taps {reach} {
  global tap_master
  set block [ord::get_db_block]
  set taps {}
  foreach inst [frt_instances_of $tap_master] {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set bad 0
  set rows 0
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set here {}
    foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend here $x
      }
    }
    if {$here eq {}} {
      puts "frt_check_taps: row [$row getName] has no tap"
      incr bad
      continue
    }
    set here [lsort -integer $here]
    set gaps [list [expr {[lindex $here 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $here end]}]]
    foreach a [lrange $here 0 end-1] b [lrange $here 1 end] {
      lappend gaps [expr {($b - $a) / 2}]
    }
    if {[tcl::mathfunc::max {*}$gaps] > [um $reach]} {
      puts "frt_check_taps: row [$row getName] has a site [dbu_um [tcl::mathfunc::max {*}$gaps]] um from its nearest tap"
      incr bad
    }
  }
  puts "frt_check_taps: $rows rows, $bad without a tap in reach"
  return $bad
}

# scan

# Each plain rising-edge flop is rebuilt as the SDFH of its drive and flavour,
# keeping its name and nets. SDFH has only QN, as the flops it replaces.
proc frt_scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      if {![string match SDF* $master]} {
        lappend left "[$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "frt_scan_swap: $swapped flops swapped for scan flops, [llength $left] left"
  foreach entry $left {
    puts "frt_scan_swap: no scan twin for $entry"
  }
  return [llength $left]
}

proc frt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The port that clocks a pin, through buffers, inverters and clock gates.
proc frt_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [frt_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc frt_scan_flops_of {clock} {
  set flops {}
  foreach inst [frt_instances_of SDFH*] {
    if {[frt_clock_source [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc frt_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order within square bins, fast on a few thousand flops.
# With an end point the chain grows from both ends at once and is joined in
# the middle, so that its last flop lies near the output pin as well.
proc frt_order_by_location {flops start {end {}}} {
  set bin [um 10]
  set grid {}
  foreach flop $flops {
    lassign [frt_centre $flop] x y
    dict lappend grid "[expr {$x / $bin}],[expr {$y / $bin}]" [list $flop $x $y]
  }
  set fronts [list $start]
  set orders [list {}]
  if {$end ne {}} {
    lappend fronts $end
    lappend orders {}
  }
  set left [llength $flops]
  for {set turn 0} {$left > 0} {incr turn} {
    set side [expr {$turn % [llength $fronts]}]
    lassign [lindex $fronts $side] px py
    set best ""
    for {set ring 0} {($best eq "" || $ring <= 1) && $ring <= 400} {incr ring} {
      set cx [expr {$px / $bin}]
      set cy [expr {$py / $bin}]
      for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
        for {set j [expr {$cy - $ring}]} {$j <= $cy + $ring} {incr j} {
          if {abs($i - $cx) != $ring && abs($j - $cy) != $ring} {
            continue
          }
          if {![dict exists $grid "$i,$j"]} {
            continue
          }
          foreach entry [dict get $grid "$i,$j"] {
            lassign $entry flop x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $entry
              set best_distance $distance
              set best_key "$i,$j"
            }
          }
        }
      }
    }
    lassign $best flop x y
    lset fronts $side [list $x $y]
    lset orders $side [concat [lindex $orders $side] [list $flop]]
    set bucket [dict get $grid $best_key]
    set bucket [lreplace $bucket [lsearch -exact $bucket $best] [lsearch -exact $bucket $best]]
    if {$bucket eq {}} {
      dict unset grid $best_key
    } else {
      dict set grid $best_key $bucket
    }
    incr left -1
  }
  if {$end eq {}} {
    return [lindex $orders 0]
  }
  return [concat [lindex $orders 0] [lreverse [lindex $orders 1]]]
}

proc frt_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A net that holds only this output port, with whatever drove it removed.
proc frt_free_output_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 1} {
    regsub -all {[][]} "${port}_scan_net" _ name
    set own [odb::dbNet_create $block $name]
    $bterm connect $own
    return $own
  }
  set driver [frt_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    $driver disconnect
    if {[regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] && [frt_drives_nothing $inst]} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# A chain is its input port, its output port and its elements in order:
# scan flops, or {INSTANCE IN_PIN OUT_PIN} for a hardened block's own chain.
# Each element's shift input joins the net of the one before, and the last
# drives the output port through a buffer.
proc frt_stitch_chain {scan_in scan_out elements buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  foreach element $elements {
    if {[llength $element] == 3} {
      lassign $element inst in_pin out_pin
      set input [$inst findITerm $in_pin]
      set output [$inst findITerm $out_pin]
    } else {
      set input [$element findITerm SI]
      set output [$element findITerm QN]
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$element getName]_scan_net"]
      $output connect $net
    }
  }
  set port_net [frt_free_output_port $scan_out]
  set name "${scan_out}_scan_buffer"
  regsub -all {[\[\]]} $name _ name
  set cell [odb::dbInst_create $block [$db findMaster $buffer] $name]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $port_net
  puts "frt_stitch_chain: $scan_in -> $scan_out through [llength $elements] elements"
}

proc frt_chain_length {elements} {
  set flops 0
  foreach element $elements {
    if {[llength $element] == 1} {
      incr flops
    }
  }
  return $flops
}

# The functional constraints hold scan_en at 0, and the timer gives a
# constant net no slew, so the repair would pass over the scan-enable tree,
# which switches in test. The case is lifted for the repair alone.
proc frt_repair_design {args} {
  global scan_enable
  set port [get_ports $scan_enable]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

# spare cells

# x centres (um) of the spans across the die that no block covers, such as
# the channels between macro columns or between slices
proc frt_gap_centres {blocks min_width} {
  set die [[ord::get_db_block] getDieArea]
  set spans [lsort -integer -index 0 [lmap inst $blocks {
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  set centres {}
  set x [$die xMin]
  foreach span [concat $spans [list [list [$die xMax] [$die xMax]]]] {
    lassign $span x1 x2
    if {$x1 - $x >= [um $min_width]} {
      lappend centres [dbu_um [expr {($x + $x1) / 2}]]
    }
    set x [expr {max($x, $x2)}]
  }
  return $centres
}

proc frt_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      lappend cells [list $inst {*}[frt_centre $inst]]
    }
  }
  return $cells
}

proc frt_nearest_island {x y islands} {
  set best ""
  dict for {name point} $islands {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Island points on the lattice of xs by ys (um), each moved into the nearest
# row, named c<column>r<row> and given in DBU. A point that is the nearest
# one for fewer than min_cells logic cells is dropped, the emptiest first,
# so that empty channels get no island.
proc frt_spare_islands {xs ys min_cells} {
  set rows [lmap row [[ord::get_db_block] getRows] {$row getBBox}]
  set islands {}
  foreach x $xs column [lsearch -all $xs *] {
    foreach y $ys row [lsearch -all $ys *] {
      set best ""
      foreach box $rows {
        if {[$box dx] < [um 4]} {
          continue
        }
        set px [expr {min(max([um $x], [$box xMin] + [um 2]), [$box xMax] - [um 2])}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($px - [um $x]) + abs($py - [um $y])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
      dict set islands c${column}r$row $best
    }
  }

  set served {}
  set members {}
  foreach cell [frt_logic_cells] {
    set island [lindex [frt_nearest_island {*}[lrange $cell 1 2] $islands] 0]
    dict incr served $island
    dict lappend members $island $cell
  }
  while {[dict size $islands] > 1} {
    set emptiest ""
    foreach island [dict keys $islands] {
      set count [expr {[dict exists $served $island] ? [dict get $served $island] : 0}]
      if {$emptiest eq "" || $count < $least} {
        set emptiest $island
        set least $count
      }
    }
    if {$least >= $min_cells} {
      break
    }
    dict unset islands $emptiest
    dict unset served $emptiest
    if {[dict exists $members $emptiest]} {
      foreach cell [dict get $members $emptiest] {
        set island [lindex [frt_nearest_island {*}[lrange $cell 1 2] $islands] 0]
        dict incr served $island
        dict lappend members $island $cell
      }
      dict unset members $emptiest
    }
    puts "frt_spare_islands: $emptiest dropped, nearest for $least logic cells"
  }
  return $islands
}

# Each island gets the cells of mix (master and count, RVT) and one TIELO and
# one TIEHI, named spare_<island>_<master>_<n>. Every input is tied and every
# output left open, the clock of a flop too. Inputs of the masters in
# tie_high go high, so that a NAND or AND with one input rewired serves as an
# inverter or buffer; all other inputs go low. The cells are legalized near
# their island with every other cell locked, then fixed and marked
# do-not-touch with their tie nets, so that no later repair, resize or buffer
# removal changes them.
proc frt_insert_spares {islands mix tie_high} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set spares {}
  dict for {island point} $islands {
    set cells {}
    foreach {master count} [concat {TIELOx1 1 TIEHIx1 1} $mix] {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] spare_${island}_${master}_$n]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        lappend cells $inst
      }
    }
    set low [odb::dbNet_create $block spare_${island}_low]
    set high [odb::dbNet_create $block spare_${island}_high]
    [[lindex $cells 0] findITerm L] connect $low
    [[lindex $cells 1] findITerm H] connect $high
    foreach inst [lrange $cells 2 end] {
      set level [expr {[lsearch -exact $tie_high [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]] >= 0 ? $high : $low}]
      foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
          $iterm connect $level
        }
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend spares {*}$cells
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  puts "frt_insert_spares: [llength $spares] cells in [dict size $islands] islands"
  return $spares
}

# The islands, the share of the level's standard cells, and the Manhattan
# distance from the logic cells to their nearest islands, the largest and
# the 95th percentile.
proc frt_report_spares {islands spares} {
  global reports
  set cells [frt_logic_cells]
  set worst {"" -1}
  set served {}
  set distances {}
  foreach cell $cells {
    lassign $cell inst x y
    lassign [frt_nearest_island $x $y $islands] island distance
    dict incr served $island
    lappend distances $distance
    if {$distance > [lindex $worst 1]} {
      set worst [list $inst $distance $island $x $y]
    }
  }
  set most [lindex [lsort -integer $distances] [expr {int(0.95 * ([llength $distances] - 1))}]]
  set report [open $reports/place_spares.rpt w]
  puts $report "island  x_um     y_um     cells_served"
  dict for {island point} $islands {
    puts $report [format "%-7s %8.3f %8.3f %6d" $island [dbu_um [lindex $point 0]] [dbu_um [lindex $point 1]] \
      [expr {[dict exists $served $island] ? [dict get $served $island] : 0}]]
  }
  lassign $worst inst distance island x y
  set lines [list \
    [format "spares %d in %d islands, %.2f%% of %d logic cells" [llength $spares] [dict size $islands] \
      [expr {100.0 * [llength $spares] / [llength $cells]}] [llength $cells]] \
    [format "worst reach %.1f um, from %s at (%.1f, %.1f) to island %s" [dbu_um $distance] [$inst getName] \
      [dbu_um $x] [dbu_um $y] $island] \
    [format "95%% of the logic cells within %.1f um of an island" [dbu_um $most]]]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}

# reports

proc frt_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# slack in ps, whether the timer hands it over in seconds or in the SDC's unit
proc frt_ps {value} {
  return [expr {abs($value) < 1e-3 ? $value * 1e12 : $value}]
}

proc frt_report_timing {stage} {
  global reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay max -format end -group_path_count 200 > $reports/${stage}_ends.rpt
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary "wns_ps [format %.1f [frt_ps [sta::worst_slack -max]]]"
  puts $summary "tns_ps [format %.1f [frt_ps [sta::total_negative_slack -max]]]"
  puts $summary "hold_wns_ps [format %.1f [frt_ps [sta::worst_slack -min]]]"
  puts $summary "utilization_pct [format %.1f [frt_utilization]]"
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  close $summary
  report_design_area
  report_worst_slack -max
  report_tns
}

# pictures, drawn by openroad -gui from a stage's DEF

proc frt_draw_stage {stage script} {
  global build reports
  exec env QT_QPA_PLATFORM=offscreen FRT_STAGE=$stage FRT_BUILD=$build FRT_THREADS=4 \
    openroad -gui -exit $script >& $reports/${stage}_images.log
}

proc frt_save_images {stage {extra_lefs {}}} {
  global build reports signal_layers
  frt_read_lefs $extra_lefs
  read_def $build/$stage.def
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]]
  set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 2400.0}]
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution $resolution $reports/${stage}_layout.png
  if {$stage eq "floorplan"} {
    return
  }

  set_routing_layers -signal $signal_layers
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -resolution $resolution $reports/${stage}_congestion.png
}

# pin placement

# A pin within clearance (um) of the end of a strap on its own layer has no
# way in beside the strap, and the router's detours on the layers below and
# above collide at the edge. The stretches of the north and south edges
# around such strap ends are closed to pins, as place_pins -exclude options.
proc frt_strap_end_exclusions {layer_name clearance} {
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set reach [um 1]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
          continue
        }
        set x1 [expr {max([dbu_um [$box xMin]] - $clearance, [dbu_um [$die xMin]])}]
        set x2 [expr {min([dbu_um [$box xMax]] + $clearance, [dbu_um [$die xMax]])}]
        if {[$box yMax] > [$die yMax] - $reach} {
          lappend bands [format top:%.3f-%.3f $x1 $x2]
        }
        if {[$box yMin] < [$die yMin] + $reach} {
          lappend bands [format bottom:%.3f-%.3f $x1 $x2]
        }
      }
    }
  }
  set options {}
  foreach band [lsort -unique $bands] {
    lappend options -exclude $band
  }
  puts "frt_strap_end_exclusions: [expr {[llength $options] / 2}] stretches of the edges closed to pins"
  return $options
}

# timing corners

# Several corners in one session, each from the file list of frt_read_liberty.
# extra maps a corner to its own files, such as a hardened block's views.
proc frt_read_corners {corners {extra {}}} {
  define_corners {*}[string tolower $corners]
  rename ::read_liberty ::frt_read_liberty_file
  try {
    foreach corner $corners {
      set name [string tolower $corner]
      proc ::read_liberty {file} "::frt_read_liberty_file -corner $name \$file"
      frt_read_liberty $corner [expr {[dict exists $extra $corner] ? [dict get $extra $corner] : {}}]
    }
  } finally {
    rename ::read_liberty {}
    rename ::frt_read_liberty_file ::read_liberty
  }
}

# The top's corners, each with the slice's own timing view.
proc frt_read_top_corners {corners} {
  global slice_views slice_master
  frt_read_lefs [list $slice_views/$slice_master.lef]
  set views {}
  foreach corner $corners {
    dict set views $corner [list $slice_views/${slice_master}_[string tolower $corner].lib]
  }
  frt_read_corners $corners $views
}

# The constraints again once the tree stands, so that port budgets count from
# the registers' mean clock arrival. Clock wires are estimated on M5, whose
# resistance is well under the platform's figure for clock nets.
proc frt_read_built_constraints {} {
  set ::clock_tree_built 1
  frt_read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# clock reports

proc frt_scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# the midpoint of the early and late rising arrival at a pin, in ps
proc frt_clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    return [frt_ps [expr {($early + $late) / 2}]]
  }
  return ""
}

proc frt_clock_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  set worst 0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return [frt_ps $worst]
}

proc frt_stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Latency, spread and slew at the registers' clock pins for each scene, and
# the blocks' clock pins (macros, slices) against the registers' mean.
proc frt_report_clocks {stage {clock clk}} {
  global reports
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in $blocks} {
      lappend macros $pin
    } elseif {![string match ICG* $master]} {
      lappend registers $pin
    }
  }
  set name [expr {$clock eq "clk" ? "${stage}_clocks" : "${stage}_${clock}"}]
  set report [open $reports/$name.rpt w]
  puts $report "scene  registers  latency_min  latency_mean  latency_max  spread  slew_max  blocks  block_mean  block_lead  block_slew"
  foreach scene [frt_scenes] {
    set latencies {}
    set slews {}
    foreach pin $registers {
      set arrival [frt_clock_arrival $pin $scene $clock]
      if {$arrival ne ""} {
        lappend latencies $arrival
        lappend slews [frt_clock_slew $pin $scene]
      }
    }
    if {$latencies eq {}} {
      continue
    }
    lassign [frt_stats $latencies] low mean high
    set block_mean ""
    set lead ""
    set block_slew ""
    set arrivals [lsearch -all -inline -not [lmap pin $macros {frt_clock_arrival $pin $scene $clock}] {}]
    if {$arrivals ne {}} {
      set block_mean [format %.1f [lindex [frt_stats $arrivals] 1]]
      set lead [format %.1f [expr {$mean - $block_mean}]]
      set block_slew [format %.1f [tcl::mathfunc::max {*}[lmap pin $macros {frt_clock_slew $pin $scene}]]]
    }
    puts $report [format "%-6s %9d  %11.1f  %12.1f  %11.1f  %6.1f  %8.1f  %6d  %10s  %10s  %10s" $scene [llength $latencies] \
      $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] [llength $arrivals] $block_mean $lead $block_slew]
  }
  close $report
  foreach scene [frt_scenes] {
    report_clock_skew -scenes $scene -clocks $clock
  }
}

# worst slack of one side (max or min) at one scene, in ps
proc frt_scene_slack {scene side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -digits 3 -format end}
  set worst ""
  foreach {match value} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+)\s*\(?(?:VIOLATED|MET)} $text] {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc frt_report_corners {stage} {
  global reports
  set report [open $reports/${stage}_corners.rpt w]
  puts $report "scene  setup_wns_ps  hold_wns_ps"
  foreach scene [frt_scenes] {
    puts $report [format "%-6s %12s  %11s" $scene [frt_scene_slack $scene max] [frt_scene_slack $scene min]]
  }
  puts $report "tns_ps [format %.1f [frt_ps [sta::total_negative_slack -max]]]"
  close $report
}

# The routed stage also goes by the names final.*, as hard links.
proc frt_link_final {} {
  global build
  foreach suffix {odb def v} {
    file delete $build/final.$suffix
    file link -hard $build/final.$suffix $build/finish.$suffix
  }
}

# fill and detailed route

# Decaps and fillers go in ahead of the detailed route, largest first, so
# that the router keeps its wires clear of the decaps' metal.
proc frt_fill_and_route {} {
  global fill_cells signal_layers reports
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
  puts "antenna violations: $antennas"
  set faults [check_wiring]
  puts "wiring faults: $faults"
}

# The route stage has filled the rows. Plain fillers close any gap that is
# left, because decaps placed after routing can break spacing to wires. The
# database and DEF are written before extraction, which drops the router's
# patches.
proc frt_finish {} {
  global build reports platform
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $reports/finish_drc.rpt
  frt_save_stage finish
  frt_link_final

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/finish.spef
  read_spef $build/finish.spef
  frt_report_timing finish
  frt_report_corners finish
  frt_report_clocks finish
}
