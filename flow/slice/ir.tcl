source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Static drop of the placed slice at the typical corner, with each macro at
# 7.7 mW: the 3 mW that sign-off adds on top of the 4.7 mW of its Liberty.
frt_read_lefs
frt_read_liberty TT
frt_load_stage place
frt_read_constraints
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power
foreach inst [frt_instances_of $macro_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power 7.7e-3
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
