source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_top_corners {SS FF TT}
frt_load_stage route
frt_read_built_constraints

frt_finish
frt_report_clocks finish ref_clk

# pictures
frt_draw_stage finish [file dirname [info script]]/image.tcl
