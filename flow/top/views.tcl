source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

set views $build/views
file mkdir $views
frt_read_lefs [list $slice_views/$slice_master.lef]

# The abstract comes from this session and each corner's timing view from a
# session of its own, because with several corners loaded every view would
# get the slow corner's clock-to-output.
if {![info exists ::env(FRT_CORNER)]} {
  frt_load_stage finish
  write_abstract_lef -edge_detail 2.0 $views/$design.lef
  foreach corner {SS FF TT} {
    exec env FRT_CORNER=$corner [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr
  }
  exit
}

set corner $::env(FRT_CORNER)
set suffix [string tolower $corner]
frt_read_liberty $corner [list $slice_views/${slice_master}_$suffix.lib]
frt_load_stage finish

# FRT_VIEWS drops the driving cell from the constraints, which would be
# counted into every arc of the view.
set ::env(FRT_VIEWS) 1
frt_read_built_constraints
read_spef $build/finish.spef
write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
