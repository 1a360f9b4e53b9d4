source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set views $build/views
file mkdir $views
frt_read_lefs
set stage [expr {[info exists ::env(FRT_STAGE)] ? $::env(FRT_STAGE) : "finish"}]

# The abstract keeps the slice's shapes within 2 um of its edges, so that the
# top can reach the pins between them, and closes the rest. It comes from this
# session, and each corner's timing view from a session of its own: with
# several corners loaded, every view would get the slow corner's
# clock-to-output.
# An obstruction on a pin's layer that lies within the pin's width, touches
# it and reaches no further than the pin's length beyond it is the pin's own
# metal, such as the stub of the slice's wire leaving the pin.
# In the abstract it reads as another net at the pin, and the top's wire ends
# there break the end-of-line keep-out (M4 at scan_in[1], M5 at op_key[98]).
# Such rectangles leave the abstract.
proc drop_own_pin_metal {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict lappend pins $layer [list $x1 $y1 $x2 $y2]
    }
  }
  set kept {}
  set dropped 0
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [dict exists $pins $layer] &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      set inside 0
      foreach box [dict get $pins $layer] {
        lassign $box px1 py1 px2 py2
        set length [expr {max($px2 - $px1, $py2 - $py1)}]
        if {$px2 - $px1 < $py2 - $py1} {
          set own [expr {$x1 >= $px1 && $x2 <= $px2 && $y1 <= $py2 && $y2 >= $py1 &&
                         $y1 >= $py1 - $length && $y2 <= $py2 + $length}]
        } else {
          set own [expr {$y1 >= $py1 && $y2 <= $py2 && $x1 <= $px2 && $x2 >= $px1 &&
                         $x1 >= $px1 - $length && $x2 <= $px2 + $length}]
        }
        if {$own} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "drop_own_pin_metal: $dropped obstructions dropped"
}

# The abstract has no cut layers, so the top's router can land a via on a
# pin right beside the slice's own via there (V4 spacing, 33 nm, at
# cpl_key[2]). The cuts of the slice's signal vias within the edge detail
# join the abstract as obstructions on their cut layers.
proc add_edge_cuts {path def depth} {
  set tech [ord::get_db_tech]
  set cuts {}
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict set cuts [$via getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $def]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x1 die_y1 die_x2 die_y2
  set start [string first "\nNETS " $text]
  set nets [string range $text $start [string first "\nEND NETS" $text $start]]
  set reach [expr {round($depth * $units)}]
  set shapes {}
  foreach {- x y name} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \) (VIA\w+)} $nets] {
    if {![dict exists $cuts $name] || $x eq "*" || $y eq "*"} {
      continue
    }
    if {$x - $die_x1 > $reach && $die_x2 - $x > $reach && $y - $die_y1 > $reach && $die_y2 - $y > $reach} {
      continue
    }
    lassign [dict get $cuts $name] layer cx1 cy1 cx2 cy2
    dict lappend shapes $layer [format "      RECT %.4f %.4f %.4f %.4f ;" \
      [expr {double($x + $cx1) / $units}] [expr {double($y + $cy1) / $units}] \
      [expr {double($x + $cx2) / $units}] [expr {double($y + $cy2) / $units}]]
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set at [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$at < 0} {
    error "no OBS section in $path"
  }
  set added {}
  set count 0
  dict for {layer rects} $shapes {
    lappend added "    LAYER $layer ;" {*}$rects
    incr count [llength $rects]
  }
  set file [open $path w]
  puts -nonewline $file [join [linsert $lines [expr {$at + 1}] {*}$added] \n]
  close $file
  puts "add_edge_cuts: $count cuts within $depth um of the edges"
}

if {![info exists ::env(FRT_CORNER)]} {
  frt_load_stage $stage
  write_abstract_lef -edge_detail 2.0 $views/$design.lef
  drop_own_pin_metal $views/$design.lef
  add_edge_cuts $views/$design.lef $build/$stage.def 2.0
  foreach corner {SS FF TT} {
    exec env FRT_CORNER=$corner FRT_STAGE=$stage [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr
  }
  exit
}

set corner $::env(FRT_CORNER)
set suffix [string tolower $corner]
frt_read_liberty $corner
frt_load_stage $stage

# FRT_VIEWS drops the driving cell from the constraints, which would be
# counted into every arc of the view. Behind the tree the port budgets count
# from the registers' mean clock arrival, and the routed slice is timed on
# its extracted parasitics, read after the constraints' loads.
set ::env(FRT_VIEWS) 1
if {$stage eq "place"} {
  frt_read_constraints
  estimate_parasitics -placement
} else {
  frt_read_built_constraints
  if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}
write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
