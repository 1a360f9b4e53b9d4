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
if {![info exists ::env(FRT_CORNER)]} {
  frt_load_stage $stage
  write_abstract_lef -edge_detail 2.0 $views/$design.lef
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
