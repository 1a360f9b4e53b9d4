source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_read_lefs [list $slice_views/$slice_master.lef]
set views {}
foreach corner {SS FF TT} {
  dict set views $corner [list $slice_views/${slice_master}_[string tolower $corner].lib]
}
frt_read_corners {SS FF TT} $views
frt_load_stage route
frt_read_built_constraints

# fill
# The route stage has filled the rows. Plain fillers close any gap that is
# left, because decaps placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/finish_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches.
frt_save_stage finish
frt_link_final

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish.spef
read_spef $build/finish.spef
frt_report_timing finish
frt_report_corners finish
frt_report_clocks finish
frt_report_clocks finish ref_clk

# pictures
exec env QT_QPA_PLATFORM=offscreen FRT_STAGE=finish FRT_BUILD=$build FRT_THREADS=4 \
  openroad -gui -exit [file dirname [info script]]/image.tcl >& $reports/finish_images.log
