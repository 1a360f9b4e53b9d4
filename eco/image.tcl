source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/$::env(FRT_LEVEL)/settings.tcl

# the revised layout, with the cells that the rounds changed highlighted; the
# top's DEF needs the slice's abstract
if {$::env(FRT_LEVEL) eq "top"} {
  frt_read_lefs [list $slice_views/$slice_master.lef]
} else {
  frt_read_lefs
}
read_def $build/finish.def
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]]
set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 800.0}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach report [glob -nocomplain $reports/eco_round*_cells.rpt] {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      select -type Inst -name [lindex $line 0] -highlight 0
    }
  }
  close $file
}
save_image -area $area -resolution $resolution $reports/eco_layout.png
