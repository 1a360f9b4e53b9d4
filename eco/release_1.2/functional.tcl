# the routed base, timed at its own period
source [file dirname [info script]]/base.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
frt_report_timing feco_start
frt_report_corners feco_start

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FRT_PATCH)

proc feco_is_register {inst} {
  return [string match {*SDFH*} [[$inst getMaster] getName]]
}

proc feco_is_fixed_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[feco_is_register $inst] || [string match ICG* $master] || [string match fakeregfile* $master]}]
}

proc feco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The base's names escape their brackets.
proc feco_base_name {name} {
  regsub -all {[][]} $name {\\&} escaped
  return $escaped
}

proc feco_find {name} {
  set inst [[ord::get_db_block] findInst [feco_base_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the base"
  }
  return $inst
}

# old forced-idle logic
# The busy counter goes with every gate whose outputs feed only the removed
# logic, back from its D pins and from the D pin of idle_request, whose
# register stays and takes the new next state.
set idle_register [feco_find {u_sweeper.idle_request$_SDFF_PP0_}]
set old_registers [frt_instances_of SDFH* {u_sweeper.busy_cycles*}]
if {[llength $old_registers] != 6} {
  error "expected the six busy_cycles registers, found [llength $old_registers]"
}
set removed {}
foreach inst $old_registers {
  dict set removed [$inst getName] $inst
}
set cone {}
set pending {}
foreach inst [concat $old_registers [list $idle_register]] {
  lappend pending [[$inst findITerm D] getNet]
}
while {$pending ne {}} {
  set pending [lassign $pending net]
  set driver [frt_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[feco_is_fixed_cell $inst] || [dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pending [$iterm getNet]
    }
  }
}

# keep only the gates whose every load is removed as well
set replaced_pins [list [$idle_register findITerm D]]
for {set changed 1} {$changed} {} {
  set changed 0
  dict for {name inst} $cone {
    set exclusive 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set exclusive 0
      }
      foreach load [feco_loads $net] {
        set owner [[$load getInst] getName]
        if {![dict exists $cone $owner] && ![dict exists $removed $owner] && [lsearch -exact $replaced_pins $load] < 0} {
          set exclusive 0
        }
      }
    }
    if {!$exclusive} {
      dict unset cone $name
      set changed 1
    }
  }
}
dict for {name inst} $cone {
  dict set removed $name $inst
}
puts "feco: [dict size $removed] cells of the old forced-idle logic, [llength $old_registers] of them registers"

# nets that the change touches
set touched_nets {}
proc feco_touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] 1
  }
}

# The incremental session must open before the first edit.
global_route -start_incremental

# scan chains past the removed registers
# A removed register's successor takes the net that fed the removed one, found
# back through any removed registers ahead of it.
foreach inst $old_registers {
  set source [[$inst findITerm SI] getNet]
  while {[set driver [frt_driver $source]] ne "" && [dict exists $removed [[$driver getInst] getName]]} {
    set source [[[$driver getInst] findITerm SI] getNet]
  }
  set output [[$inst findITerm QN] getNet]
  foreach load [feco_loads $output] {
    if {![dict exists $removed [[$load getInst] getName]]} {
      $load disconnect
      $load connect $source
      feco_touch $source
      puts "feco: [[$load getInst] getName]/[[$load getMTerm] getName] now follows [$source getName]"
    }
  }
  foreach bterm [$output getBTerms] {
    error "removed register [$inst getName] drives port [$bterm getName]"
  }
}

# the old cells out
set removed_places {}
dict for {name inst} $removed {
  dict set removed_places $name [frt_centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      feco_touch $net
    }
  }
}
set sum_x 0
set sum_y 0
dict for {name place} $removed_places {
  lassign $place x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set start [list [expr {$sum_x / [dict size $removed_places]}] [expr {$sum_y / [dict size $removed_places]}]]
set idle_old_net [[$idle_register findITerm D] getNet]
[$idle_register findITerm D] disconnect
feco_touch $idle_old_net
dict for {name inst} $removed {
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# An input port's new loads join the net of its buffer tree, past the port's
# own buffer and with the port's polarity, whose driver lies nearest to the
# removed cells. The reset tree runs through inverters.
proc feco_port_net {port} {
  global start
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0 0]]
  set best ""
  while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry net depth inverted
    foreach load [feco_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend pending [list $output [expr {$depth + 1}] $polarity]
      if {$depth == 0 || $polarity} {
        continue
      }
      lassign [frt_centre $inst] x y
      set distance [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no net of the buffer tree of $port to join"
  }
  puts "feco: port $port joins [$best getName]"
  return $best
}

# new logic
# Gates and nets of the patch take a prefix, because the synthesized names
# repeat the base's. The registers keep their RTL names and become scan flops.
set scan_enable_net [[$idle_register findITerm SE] getNet]
set clock_net [[$idle_register findITerm CLK] getNet]
set new_cells {}
set patch_nets {}
set idle_name {u_sweeper.idle_request$_SDFF_PP0_}
proc feco_net {name} {
  global patch_inputs patch_nets block idle_register idle_name patch_registers
  foreach entry $patch_inputs {
    lassign $entry net kind source pin
    if {$net ne $name} {
      continue
    }
    if {$kind eq "port"} {
      return [feco_port_net $source]
    }
    set base_net [[[feco_find $source] findITerm $pin] getNet]
    if {$base_net eq "NULL"} {
      error "$source/$pin has no net in the base"
    }
    return $base_net
  }
  foreach entry $patch_registers {
    lassign $entry register master pins
    if {$register eq $idle_name && [dict get $pins QN] eq $name} {
      return [[$idle_register findITerm QN] getNet]
    }
  }
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block "feco_sweeper_$name"]
  }
  return [dict get $patch_nets $name]
}

foreach entry $patch_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "feco_sweeper_$name"]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [feco_net $net]
  }
  lappend new_cells $inst
}
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master pins
  if {$name eq $idle_name} {
    [$idle_register findITerm D] connect [feco_net [dict get $pins D]]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "no scan twin for $name ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [feco_base_name $name]]
  [$inst findITerm D] connect [feco_net [dict get $pins D]]
  [$inst findITerm QN] connect [feco_net [dict get $pins QN]]
  [$inst findITerm SE] connect $scan_enable_net
  [$inst findITerm CLK] connect $clock_net
  lappend new_cells $inst
  lappend new_registers $inst
}
puts "feco: [llength $new_cells] new cells, [llength $new_registers] of them registers, [dict size $patch_nets] new nets"

# placement
# Each new cell aims at the mean of the pins that it joins, with the base's
# pins fixed, starting from the mean of the removed cells.
set aim {}
foreach inst $new_cells {
  dict set aim [$inst getName] $start
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable_net} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[dict exists $aim [$owner getName]]} {
          lassign [dict get $aim [$owner getName]] px py
        } else {
          lassign [frt_centre $owner] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set aim [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Fill goes within reach of the aims, every base cell is locked, and the new
# cells are legalized on their own into the free sites.
set reach [um 4]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach {name place} $aim {
    lassign $place x y
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
set before {}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $aim [$inst getName]] x y
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
    incr moved
    puts "feco: base cell [$inst getName] moved"
  }
}
if {$moved > 0} {
  error "$moved base cells moved"
}
set displacement {}
foreach inst $new_cells {
  lassign [dict get $aim [$inst getName]] x y
  lassign [frt_centre $inst] cx cy
  lappend displacement [dbu_um [expr {abs($cx - $x) + abs($cy - $y)}]]
}
puts "feco: $fill_removed fill cells removed, new cells placed within [format %.2f [tcl::mathfunc::max {*}$displacement]] um of their aims"

# clocks
# Each new register hangs on the nearest leaf of the sweeper's own clock nets.
set leaves {}
foreach inst [frt_instances_of SDFH* {u_sweeper.*}] {
  set net [[$inst findITerm CLK] getNet]
  dict set leaves [$net getName] $net
}
foreach inst $new_registers {
  lassign [frt_centre $inst] x y
  set best ""
  foreach net [dict values $leaves] {
    set driver [[frt_driver $net] getInst]
    lassign [frt_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $best
  feco_touch $best
}
dict for {name net} $leaves {
  puts "feco: clock leaf $name drives [llength [feco_loads $net]] pins"
}

# scan chains
# A chain runs from its input port through each register's SI and QN, with
# the stitching's buffers, and the repair's buffers and inverters, between
# them. Every new register goes into the link
# nearest to it, on the shorter chain when the two would differ by more than
# two.
proc feco_next_si {net {depth 0}} {
  foreach load [feco_loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI" && [feco_is_register $inst]} {
      return $load
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach load [feco_loads $net] {
    set inst [$load getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [feco_next_si [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc feco_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set elements {}
  while {[set si [feco_next_si $net]] ne ""} {
    set inst [$si getInst]
    lappend elements $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $elements] > 100000} {
      error "chain from $port does not end"
    }
  }
  set driver [frt_driver [[[ord::get_db_block] findBTerm [string map {scan_in scan_out} $port]] getNet]]
  if {$driver eq "" || [[[$driver getInst] findITerm A] getNet] ne $net} {
    error "chain from $port stops at [[lindex $elements end] getName], short of its output port"
  }
  return $elements
}

set chains {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  dict set chains $scan_in [feco_chain $scan_in]
  puts "feco: chain $scan_in holds [llength [dict get $chains $scan_in]] registers after the removal"
}
foreach inst $new_registers {
  lassign [frt_centre $inst] x y
  set options {}
  dict for {port elements} $chains {
    set best ""
    foreach element $elements {
      lassign [frt_centre $element] ex ey
      set distance [expr {abs($ex - $x) + abs($ey - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $element
        set best_distance $distance
      }
    }
    lappend options [list $best_distance $port $best]
  }
  set options [lsort -real -index 0 $options]
  lassign [lindex $options 0] distance port next
  set lengths {}
  dict for {name elements} $chains {
    lappend lengths [llength $elements]
  }
  if {[llength [dict get $chains $port]] + 1 - [tcl::mathfunc::min {*}$lengths] > 2} {
    lassign [lindex $options 1] distance port next
  }
  # the new register goes ahead of the nearest one
  set si [$next findITerm SI]
  set feed [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $feed
  $si connect [[$inst findITerm QN] getNet]
  feco_touch $feed
  set elements [dict get $chains $port]
  set index [lsearch -exact $elements $next]
  dict set chains $port [linsert $elements $index $inst]
  puts "feco: [$inst getName] joins chain $port ahead of [$next getName], [format %.2f [dbu_um $distance]] um away"
}
# scan enable
# The enable leaf of idle_request alone would take all the new registers and
# break the slew limit, so each new register joins the enable net of the
# nearest base register, at most three new pins a net.
set enable_loads {}
set base_registers {}
foreach inst [frt_instances_of SDFH*] {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend base_registers [list $inst {*}[frt_centre $inst]]
  }
}
foreach inst $new_registers {
  lassign [frt_centre $inst] x y
  set ranked {}
  foreach entry $base_registers {
    lassign $entry other ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm SE] getNet]
    set name [$net getName]
    if {![dict exists $enable_loads $name] || [dict get $enable_loads $name] < 3} {
      dict incr enable_loads $name
      break
    }
  }
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $net
  feco_touch $net
}
feco_touch $scan_enable_net
dict for {name count} $enable_loads {
  puts "feco: scan enable $name takes $count new pins"
}

foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set traced [feco_chain $scan_in]
  if {$traced ne [dict get $chains $scan_in]} {
    error "chain $scan_in does not trace as stitched"
  }
  puts "feco: chain $scan_in holds [llength $traced] registers"
}

# routing
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    feco_touch [$iterm getNet]
  }
}
foreach iterm [$idle_register getITerms] {
  feco_touch [$iterm getNet]
}
global_connect
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "feco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/feco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/feco_route_drc.rpt -verbose 1
puts "antenna violations: [check_antennas -report_file $reports/feco_antennas.rpt]"
puts "wiring faults: [check_wiring]"

# record of the change
set record [open $reports/feco_cells.rpt w]
foreach name [lsort [dict keys $removed]] {
  puts $record "removed $name"
}
foreach inst $new_cells {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
puts $record "rewired [$idle_register getName] D"
foreach name [lsort [dict keys $touched_nets]] {
  puts $record "net $name"
}
close $record
set summary [open $reports/feco.rpt w]
puts $summary "cells removed [dict size $removed] (registers [llength $old_registers])"
puts $summary "cells added [llength $new_cells] (registers [llength $new_registers])"
puts $summary "cells moved $moved"
puts $summary "nets routed again $rerouted"
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  puts $summary "chain $scan_in [llength [dict get $chains $scan_in]] registers"
}
close $summary

frt_finish
frt_draw_stage feco [file dirname [info script]]/feco_image.tcl
