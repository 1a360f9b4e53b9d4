# openroad -exit checks/flow_gates.tcl, with FRT_BUILD set to a level's build
# folder, FRT_LEVEL to slice or top and FRT_STAGE to the stage whose DEF is judged

set root [file normalize [file dirname [info script]]/..]
set failures 0

proc gate {name ok detail} {
  global failures
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc run_gates {} {
  global root build sdc_files macro_master
  uplevel #0 [list source $root/flow/common.tcl]
  uplevel #0 [list source $root/flow/$::env(FRT_LEVEL)/settings.tcl]
  set stage [expr {[info exists ::env(FRT_STAGE)] ? $::env(FRT_STAGE) : "place"}]
  set def $build/$stage.def
  if {![file exists $def]} {
    error "no $def"
  }
  set extra_lefs {}
  set extra_libs {}
  if {$::env(FRT_LEVEL) eq "top"} {
    set extra_lefs [list $root/build/frt_slice/views/frt_slice.lef]
    set extra_libs [list $root/build/frt_slice/views/frt_slice_ss.lib]
  }
  frt_read_lefs $extra_lefs
  read_def $def
  frt_read_liberty SS $extra_libs
  set block [ord::get_db_block]

  # constraints that match nothing
  # The reader only warns about an object that is not found, so its messages
  # are caught and counted.
  set unmatched 0
  foreach sdc $sdc_files {
    utl::redirectStringBegin
    set status [catch {read_sdc $sdc} message]
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp -nocase {warning|error} $line]} {
        incr unmatched
        puts "      $line"
      }
    }
    if {$status} {
      incr unmatched
      puts "      $sdc: $message"
    }
  }
  gate constraints [expr {$unmatched == 0}] "$unmatched warnings or errors while reading [join $sdc_files {, }]"

  # unconstrained endpoints
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set unconstrained 0
  foreach line [split $text "\n"] {
    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
      set unconstrained $count
    }
  }
  if {$unconstrained > 0} {
    puts [string range $text 0 2000]
  }
  gate endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

  # macros
  set die [$block getDieArea]
  set bad {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set on_grid [expr {[$box xMin] % 1 == 0 && ([$box xMin] % [[$block getTech] getManufacturingGrid]) == 0 && ([$box yMin] % [[$block getTech] getManufacturingGrid]) == 0}]
    if {!$inside || !$fixed || !$on_grid} {
      lappend bad "[$inst getName] (inside $inside, fixed $fixed, on grid $on_grid)"
    }
    foreach other $boxes {
      lassign $other name xl yl xh yh
      if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
        lappend bad "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach line $bad {
    puts "      $line"
  }
  gate macros [expr {[llength $bad] == 0 && [llength $boxes] > 0}] "[llength $boxes] macros, [llength $bad] illegal"

  # supplies
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
        }
      }
    }
  }
  gate supplies [expr {$loose == 0}] "$loose supply pins off their nets"
}

if {[catch run_gates message]} {
  puts "FAIL  could not run: $message"
  exit 1
}
exit [expr {$failures == 0 ? 0 : 1}]
