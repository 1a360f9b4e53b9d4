source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/slice/settings.tcl

# the slice with its write clock gates (group 0) and spare cells (group 1) highlighted
frt_read_lefs
read_def $::env(FRT_DEF)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]]
set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 800.0}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match *u_write_gate* $name]} {
    select -type Inst -name $name -highlight 0
  } elseif {[string match spare_* $name]} {
    select -type Inst -name $name -highlight 1
  }
}
save_image -area $area -resolution $resolution $::env(FRT_IMAGE)
