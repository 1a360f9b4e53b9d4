source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/$::env(FRT_LEVEL)/settings.tcl

# the revised slice, with the cells that the functional ECO added highlighted
frt_read_lefs
read_def $build/finish.def
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]]
set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 800.0}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set file [open $reports/feco_cells.rpt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "added"} {
    select -type Inst -name [lindex $line 1] -highlight 0
  }
}
close $file
save_image -area $area -resolution $resolution $reports/feco_layout.png
