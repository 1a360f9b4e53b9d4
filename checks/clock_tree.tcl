source flow/common.tcl

set level $::env(FRT_LEVEL)
set corner $::env(FRT_CORNER)
set level_build $::env(FRT_LEVEL_BUILD)
set spef $::env(FRT_SPEF)

set lefs {}
set libs {}
if {$level eq "frt_top"} {
  set views $::env(FRT_SLICE_BUILD)/views
  set lefs [list $views/frt_slice.lef]
  set libs [list $views/frt_slice_[string tolower $corner].lib]
}
foreach file [concat $lefs $libs [list $level_build/finish.v $spef constraints/$level.func.sdc]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

frt_read_lefs $lefs
frt_read_liberty $corner $libs
read_verilog $level_build/finish.v
link_design $level
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

frt_report_clocks finish clk
if {$level eq "frt_top"} {
  frt_report_clocks finish ref_clk
}
