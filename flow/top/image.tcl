source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

frt_save_images $::env(FRT_STAGE) [list $slice_views/$slice_master.lef]
