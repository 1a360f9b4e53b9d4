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

# The signal pins' shapes of an abstract's lines, each as {metal x1 y1 x2 y2},
# with metal the number of the pin's metal layer (empty on another layer).
proc lef_signal_pins {lines} {
  set pins {}
  set section ""
  set use ""
  set metal ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
      set use ""
      set metal ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+M(\d+)\s} $line -> metal]} {
    } elseif {[regexp {^\s*LAYER\s} $line]} {
      set metal ""
    } elseif {$section eq "pin" && $use eq "SIGNAL" &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend pins [list $metal $x1 $y1 $x2 $y2]
    }
  }
  return $pins
}

# Writes the abstract's lines to path with the added lines at the head of its
# obstructions.
proc lef_write_obstructions {path lines added} {
  set at [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$at < 0} {
    error "no OBS section in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join [linsert $lines [expr {$at + 1}] {*}$added] \n]
  close $file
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
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  # A cut on a signal pin is the slice's own via there, and as an obstruction
  # it shorts with the top's net at the pin (V5 at verdict_tag[4]).
  set pins [lef_signal_pins $lines]
  set shapes {}
  set on_pins 0
  foreach {- x y name} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \) (VIA\w+)} $nets] {
    if {![dict exists $cuts $name] || $x eq "*" || $y eq "*"} {
      continue
    }
    if {$x - $die_x1 > $reach && $die_x2 - $x > $reach && $y - $die_y1 > $reach && $die_y2 - $y > $reach} {
      continue
    }
    lassign [dict get $cuts $name] layer cx1 cy1 cx2 cy2
    set box [list [expr {double($x + $cx1) / $units}] [expr {double($y + $cy1) / $units}] \
      [expr {double($x + $cx2) / $units}] [expr {double($y + $cy2) / $units}]]
    lassign $box bx1 by1 bx2 by2
    set on_pin 0
    foreach pin $pins {
      lassign $pin - px1 py1 px2 py2
      if {$bx1 < $px2 && $px1 < $bx2 && $by1 < $py2 && $py1 < $by2} {
        set on_pin 1
        break
      }
    }
    if {$on_pin} {
      incr on_pins
      continue
    }
    dict lappend shapes $layer [format "      RECT %.4f %.4f %.4f %.4f ;" {*}$box]
  }
  set added {}
  set count 0
  dict for {layer rects} $shapes {
    lappend added "    LAYER $layer ;" {*}$rects
    incr count [llength $rects]
  }
  lef_write_obstructions $path $lines $added
  puts "add_edge_cuts: $count cuts within $depth um of the edges, $on_pins on signal pins left out"
}

# Within the edge detail, the top may use only the layer of that edge's
# pins, on which it sees the slice's shapes as drawn. Grown shapes merged
# across the pins, and a wire ending on such a pin from outside broke the
# end-of-line keep-out or the spacing to them (M4 at scan_in[0], M5 at
# cpl_key[92] and verdict_tag[8], in every slice), so the router reached those
# pins with vias instead; the abstract keeps its shapes as drawn. With drawn
# shapes the layers next to the pins' layer leave gaps inside the edge, and
# the top ran wires and vias there against the slice's cuts, which the router
# does not honour as obstructions, and the top's grid put V6 arrays 6 nm
# short of their spacing under the slice's east edge. Along every edge, each
# metal layer of the abstract but the pins' own is closed over the whole edge
# detail, except where a neighbouring edge has its pins on that layer.
proc block_edge_bands {path depth} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set size [lsearch -inline -regexp $lines {^\s*SIZE\s}]
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
    error "no SIZE in $path"
  }
  set edges {}
  foreach pin [lef_signal_pins $lines] {
    lassign $pin metal x1 y1 x2 y2
    if {$metal ne ""} {
      if {$x1 == 0} {
        dict set edges west $metal 1
      } elseif {abs($x2 - $width) < 1e-6} {
        dict set edges east $metal 1
      } elseif {$y1 == 0} {
        dict set edges south $metal 1
      } elseif {abs($y2 - $height) < 1e-6} {
        dict set edges north $metal 1
      } else {
        error "signal pin off the edge in $path: $pin"
      }
    }
  }
  # every metal layer of the abstract's obstructions
  set top_metal 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+M(\d+)\s} $line -> metal] && $metal > $top_metal} {
      set top_metal $metal
    }
  }
  set added {}
  foreach edge {west east south north} {
    for {set layer 1} {$layer <= $top_metal} {incr layer} {
      if {[dict exists $edges $edge $layer]} {
        continue
      }
      # the band stops short of a neighbouring edge whose pins are on this layer
      foreach other {west east south north} {
        set pinned_$other [expr {[dict exists $edges $other $layer] ? $depth : 0}]
      }
      switch $edge {
        west {set box [list 0 $pinned_south $depth [expr {$height - $pinned_north}]]}
        east {set box [list [expr {$width - $depth}] $pinned_south $width [expr {$height - $pinned_north}]]}
        south {set box [list $pinned_west 0 [expr {$width - $pinned_east}] $depth]}
        north {set box [list $pinned_west [expr {$height - $depth}] [expr {$width - $pinned_east}] $height]}
      }
      lappend added "    LAYER M$layer ;" [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$box]
    }
    set open [expr {[dict exists $edges $edge] ? "M[join [dict keys [dict get $edges $edge]] {, M}]" : "none"}]
    puts "block_edge_bands: $edge edge closed on M1 to M$top_metal except the pins' layers ($open)"
  }
  lef_write_obstructions $path $lines $added
}

if {![info exists ::env(FRT_CORNER)]} {
  frt_load_stage $stage
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $views/$design.lef
  drop_own_pin_metal $views/$design.lef
  add_edge_cuts $views/$design.lef $build/$stage.def 2.0
  block_edge_bands $views/$design.lef 2.0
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
