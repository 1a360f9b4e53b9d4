source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs
frt_read_corners {SS FF TT}
frt_load_stage route
frt_read_built_constraints

frt_finish

# pictures
frt_draw_stage finish [file dirname [info script]]/image.tcl
